#!/usr/bin/env python3
# Breaks a good hand-off SDC of func at SS in two ways: cp_data[17] gets a
# late output delay 20 ps longer than the other copy outputs, and a second
# copy sources a file and takes its budget from a procedure. The slack table
# of the good file is also cut off in the middle.
import re
import sys

source, table, folder = sys.argv[1:4]
text = open(source).read()

line = re.search(r"^set_output_delay 310 (.*-max .*)\[get_ports \{[^}]*cp_data\[\*\][^}]*\}\]$", text, re.M)
if line is None:
    sys.exit(f"{source} has no late output delay of 310 on cp_data")
longer = f"set_output_delay 330 {line.group(1)}[get_ports {{cp_data[17]}}]"
damaged = text[:line.end()] + "\n" + longer + text[line.end():]
open(f"{folder}/damaged.sdc", "w").write(damaged)

unplain = text + "source /opt/signoff/sdc.tcl\nset_input_delay {*}[at_mean_arrival clk] -max 300 [get_ports hdr_valid]\n"
open(f"{folder}/unplain.sdc", "w").write(unplain)

lines = open(table).readlines()
open(f"{folder}/cut/func.ss.handoff.txt", "w").writelines(lines[:len(lines) // 2])
