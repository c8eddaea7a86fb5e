# The top's constraints read with the partitions' registers in the helper's
# mean clock arrival, so the port budgets count from a partition register.
rename ::clock_arrival::all_registers {}
source constraints/torus_nme_func.sdc
