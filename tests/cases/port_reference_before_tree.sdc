# The top's constraints read before the clock tree is built, when at_mean_arrival names no reference pin
set ::clock_tree_built 0
source [file join [file dirname [file normalize [info script]]] .. .. constraints cse.sdc]
