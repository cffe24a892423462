# Constraints of one level and mode, as the flow reads them once the tree is built
set level $::env(VIEWS_LEVEL)
set mode $::env(VIEWS_MODE)

# both timing corners, so that each port's reference register sits near the
# mean clock arrival at either of them
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(VIEWS_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
# It comes before the constraints, whose port budgets count from the mean
# clock arrival at the registers.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEWS_SPEF)
}

# SIGNOFF_MODE holds scan_en as sign-off does, at 0 in func and at 1 in shift.
set source constraints/$level/$mode.sdc
set ::env([string toupper $level]_CONSTRAINTS) $::env(VIEWS_ROOT)/constraints/$level
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(VIEWS_ROOT)/$source
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  error "$source defines no clock"
}

# write_sdc drops the comments, so the view names its source
set view $::env(VIEWS_OUT)
write_sdc -no_timestamp $view.written
set body [open $view.written]
set out [open $view w]
puts $out "# scmp_$level in the $mode mode: $source as read on the final database with the tree built"
puts $out "# written by flow/views/sdc.tcl; the reason for each exception stands in the source"
fcopy $body $out
close $body
close $out
file delete $view.written
