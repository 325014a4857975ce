# ======================================================================
# unit_keep.tcl  Keep the listed blocks of a unit synthesis
# ======================================================================

foreach pattern [env_var_or_empty UNIT_KEEP] {
  setattr -mod -set keep_hierarchy 1 $pattern
}
