# 1 GHz grade: clk_core at 1.0 ns, with the port budgets, crossing bounds and exceptions of the 800 MHz mode
set core_period 1000
source constraints/cgp_func.sdc
