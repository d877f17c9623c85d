# ============================================================================
# views_lef.tcl : abstract LEF of the routed block
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/6_final.odb

# Every layer that the block uses, Metal1 to TopMetal1, is blocked over the
# whole outline, so that the chip routes over the block on TopMetal2 alone.
# The pins keep their own shapes and antenna values.
write_abstract_lef -bloat_occupied_layers $views_dir/aligner.lef
