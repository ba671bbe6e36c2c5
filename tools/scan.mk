# SCAN SHIFT SIMULATION
# poppy runs the netlist with the kit's cell models in four states, with the
# delays of an SDF file. Registers start from random values, so that the
# synchronizer first stages, which are on no chain, are known at capture.
SCAN_SIM_CMD = poppy sim --top scan_shift_tb --threads 4 --seed 1 -initreg random:1
SCAN_SIM_SDF = -sdf typ:scan_shift_tb.dut=
SCAN_SIM_BREAK = +break_chain=
