set core_divide 1
set cpri_period 4069.010

source constraints/functional.sdc
