# SCAN SHIFT SIMULATION
# poppy runs the netlist with the kit's cell models in four states, with the
# delays of an SDF file. Registers start from random values, so that the
# synchronizer first stages, which are on no chain, are known at capture.
SCAN_SIM_CMD = poppy sim --top scan_shift_tb --threads 4 --seed 1 -initreg random:1
SCAN_SIM_SDF = -sdf typ:scan_shift_tb.dut=
SCAN_SIM_BREAK = +break_chain=

# Annotated runs take the late delays of the slow corner's SDF and the early
# delays of the fast one's, and write every timing-check violation to a
# report, which sim_timing_checks.py reads.
SCAN_SIM_SDF_LATE = -sdf max:scan_shift_tb.dut=
SCAN_SIM_SDF_EARLY = -sdf min:scan_shift_tb.dut=
SCAN_SIM_TCHK = -tchk_report
SCAN_SIM_TIMING = python3 tools/sim_timing_checks.py

# The reader must fail on this case, with one violation after the first edge.
SCAN_SIM_TIMING_BAD = --log tools/cases/sim_timing_bad.log --report tools/cases/sim_timing_bad.txt

# The first error that a run reports
SCAN_SIM_ERROR = grep -m1 -E '^(ERROR|FATAL):'
