# antenna repair
# Diodes are added until every net is 20% under its ratio, so nets that the
# detailed router lengthens stay legal.
repair_antennas -iterations 5 -ratio_margin 20
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
