# Scan shift keeps its 10 ns clock and the tester's budgets, and capture
# keeps the absolute port budgets, so the speed grade shares the mode.
source constraints/romblon_shift.sdc
