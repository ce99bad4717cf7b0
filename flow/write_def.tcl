source flow/common.tcl
# FINAL_STAGE=10_route streams the routed database ahead of its ECO, for a sign-off run before it.
set stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "11_eco"}]
read_db $build/$stage.odb

# The stream-out reads the routed design as DEF, beside the cells' and macros' own GDS.
write_def $build/final.def
