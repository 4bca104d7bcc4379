source [file join [file dirname [info script]] tl1_top.func.sdc]
source [file join [file dirname [info script]] tl1_top_eco.budgets.sdc]
