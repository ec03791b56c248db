# ============================================================================
# layout_picture.tcl : picture of the layout for the documents
# ============================================================================
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Use the detailed view, since cells under a pixel are drawn only there.
# Straps, taps, fill and names are hidden, and 800 pixels keep the file under
# 300 KB.
save_image -width 800 \
  -display_option [list "Misc/Detailed view" true] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Welltap" false] \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option [list "Misc/Instances/Names" false] \
  $::env(PICTURE)
