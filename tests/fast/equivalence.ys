# Speed grade's loop discriminator and loop filter against the compact derivative's, register by register
read_verilog reference/frequency_clamp.v reference/loop_filter.v reference/loop_discriminator.v
read_verilog changed/frequency_clamp.v changed/loop_filter.v changed/loop_discriminator.v
hierarchy -check
proc
flatten
opt_clean -purge
async2sync

equiv_make -blacklist blacklist.txt reference_loop_discriminator changed_loop_discriminator discriminator
equiv_simple discriminator
equiv_induct discriminator
equiv_status -assert discriminator

equiv_make -blacklist blacklist.txt reference_loop_filter changed_loop_filter filter
equiv_simple filter
equiv_induct filter
equiv_status -assert filter
