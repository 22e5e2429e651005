# DRIVERS AND LOADS
# The block's timing views are written with timing_view set and without the input driver,
# because the timing model would count the driver's delay into every arc from a port.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
