# Layout picture of a saved stage, drawn from its DEF

source [file join [file dirname [info script]] rnc_partition.settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -width 600 -display_option {Layers/Metal1 false} $::env(IMAGE_FILE)
