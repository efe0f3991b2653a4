rtl/tracking.v
rtl/carrier_nco.v
rtl/sincos_rom.v
rtl/derotator.v
rtl/integrate_dump.v
rtl/frequency_detector.v
rtl/loop_discriminator.v
rtl/loop_filter.v
rtl/lock_detector.v
tests/unit/tracking/tracking_tb.v
