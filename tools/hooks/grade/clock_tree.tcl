# Hook of the 1.1 GHz grade: that of both levels

source [file join [file dirname [file normalize [info script]]] .. clock_tree.tcl]
