# The functional constraints with the register clock taken away again, so that the register
# file's flops are left without a clock on a live clock net.
source [file join [file dirname [info script]] ../../constraints/func.sdc]
delete_clock [get_clocks apb_clk]
