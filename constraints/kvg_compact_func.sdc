# Function mode of the compact derivative: the clocks and budgets of the first grade

source [file join [file dirname [info script]] kvg_func.sdc]
