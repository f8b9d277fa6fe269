# The common scan swap, with the top's lockup latches (brc_lockup) left out
# beside the synchronisers: they stand at the chains' joins and are no scan
# stages.
set ::scan_exclude {*u_*sync* *brc_sync* *u_lockup/u_cell}
source [file join [file dirname [info script]] .. common scan_swap.tcl]
