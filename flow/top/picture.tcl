# ============================================================================
# picture.tcl : layout pictures of rsq_top from DEF
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $::env(BANK_LEF)
read_lef $::env(PROBE_LEF)
read_def $::env(PICTURE_DEF)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]

# ---- cells and pins ---------------------------------------------------------
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)

# ---- power grid -------------------------------------------------------------
save_image -width $width -display_option {Instances/Physical/* false} \
  -display_option {Nets/Power true} -display_option {Nets/Ground true} \
  [file rootname $::env(PICTURE_PNG)]_grid.png
