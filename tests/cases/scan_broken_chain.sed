# Broken scan chain for the scan shift check
# Tie the scan input of one configuration flop low, which cuts its chain in two.
/\\u_config\.window\[0\]\$/,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
