rtl/reset_sync.v
rtl/axi_lite_slave.v
rtl/register_file.v
tests/unit/axi/tb.sv
