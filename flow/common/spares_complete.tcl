# more spare groups where the placement proper has left registers beyond
# reach of the first ones (spares.tcl), ahead of legalisation
source $::env(FLOW_COMMON)/spares.tcl
spares::complete
