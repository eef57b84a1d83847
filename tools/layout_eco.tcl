# The router's setup repair weighs each step's area against the slack it
# gains, and on the widened data bank it stopped 14 ps short (RSZ-0062,
# RSZ-9933), with a BUFx2 driving an SRAM's write data at 210 ps of slew.
# At the last repair of a routed layout the area counts for little.
set_opt_config -area_per_period 20
