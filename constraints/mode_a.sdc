set core_divide 2
set cpri_period 8138.021

source constraints/functional.sdc
