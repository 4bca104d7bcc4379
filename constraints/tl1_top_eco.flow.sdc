source [file join [file dirname [info script]] tl1_top.flow.sdc]
source [file join [file dirname [info script]] tl1_top_eco.budgets.sdc]
