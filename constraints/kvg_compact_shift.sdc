# Scan shift of the compact derivative: the shift mode of the first grade

source [file join [file dirname [info script]] kvg_shift.sdc]
