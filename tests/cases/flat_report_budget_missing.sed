# A flat report without the line that names the core_clk port budgets' register
/^Port budgets of core_clk /d
