# ============================================================================
# picture.tcl : layout picture of a placed or routed DEF
# ============================================================================
source flow/load.tcl

set stage [setting STAGE detail_place]
read_physical_views
read_def $build_dir/$stage.def

# Supply wires are left out so that the cells show.
save_image -resolution [setting RESOLUTION 0.12] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/$stage.png
