# Antenna repair after global route

# Repair antennas with margin
# The SRAM inputs carry the antenna gate area of the run-time LEF, and long
# nets rerouted later can cross the limit again, so the ratio keeps 30% spare.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas
