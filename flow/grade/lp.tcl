# Layout settings of release 1.5: those of release 1.3 (the grade's, and the
# spare cell stage), and the stage that drives the macros' clock gates from
# the clock tree (flow/macro_gates.tcl)

source flow/grade/spares.tcl

set macro_gate_stage flow/macro_gates.tcl
# A gate joins a tree net driven within this distance (um), so that its clock
# wire stays short beside the macro's pin, and the timer tries the best few
set macro_gate_reach 100.0
set macro_gate_tries 8
