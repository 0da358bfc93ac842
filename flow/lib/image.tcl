# Layout picture from a DEF, for the documents
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros under the layers that show the grid, without the unit
# regions, which would cover the top's band
set options [list -display_option [list Misc/Regions false]]
foreach layer $::env(IMAGE_HIDE) {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
