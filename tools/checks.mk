# the simulator for the project's own four-state reset check: file list, bench
reset_sim_command = $(SIM) sim -f $(1) --top $(2) --seed 1

# The flat analyses run in the router's timer, which joins each net that
# crosses a partition's edge from the parasitics of both levels. The open
# timer left those nets without wires (9,287 drivers partly annotated), and
# read a flat hold 21 ps worse at the fast corner.
CHECK_STA := laypnr -no_init -no_splash -exit
