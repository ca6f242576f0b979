# RESET X CHECK
# Poppy runs the four-state reset testbench in one call; scripts/reset_x_check.py fills in the
# file list and the top.
reset_x_simulate = poppy sim -f {list} --top {top} --seed 1 --timescale 1ns/1ps
