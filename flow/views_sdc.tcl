source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_checkpoint $::env(VIEWS_INPUT)

# Port delays that the committed SDC places against the mean clock arrival are written out as
# numbers against a reference register pin, so the written file no longer needs the sign-off helpers.
set constraints $::env(VIEWS_DIR)/$::env(DESIGN)_$::env(MODE).sdc
write_sdc -no_timestamp -digits 4 $constraints.tmp
file rename -force $constraints.tmp $constraints
