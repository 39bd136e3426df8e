source $::env(VIA_RC_TCL)
