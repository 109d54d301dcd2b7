# The top's SDC read again after the flat check has restored all_registers,
# so that the port budgets' register is picked among the lanes' too
read_sdc $::env(FLAT_SDC)
