# ANTENNAS
# Diodes go in on the global routes, before decap takes the free sites.
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
