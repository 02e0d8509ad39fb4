# SIMULATION OF THE FINAL NETLIST
# Four-state from x, with the cells' timing paths off, ended by the time limit (seconds) if it hangs.
SIM := poppy
SIM_TIME_LIMIT := 900

# sim_command: top, file list, log, plusargs, threads
sim_command = timeout $(SIM_TIME_LIMIT) $(SIM) sim -f $(2) --top $(1) -nospecify --seed 1 \
  --threads $(5) --build-threads $(5) $(4) > $(3) 2>&1
