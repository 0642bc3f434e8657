# 1300 MHz grade: the core period and the bound on crossings and reset inputs
# Every other file of the grade, the testbench period and the design file take the period from here.

set core_period 769.2

# Below one core period, so the skew between held bits of a crossing stays under a cycle.
set path_bound 750
