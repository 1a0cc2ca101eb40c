# Repair settings of the 1.1 GHz grade: those of both levels, at the layout tool's high effort

source [file join [file dirname [file normalize [info script]]] .. repair.tcl]

# At the normal effort, setup repair on global-route wires left the grade partition at -33.8 ps
# from -101.9 ps; at high effort it reached -1.9 ps from -135.6 ps, in some three times the time
set_effort high
