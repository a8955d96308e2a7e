# Small picture of a placed layout

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
save_image -width 450 $::env(OUT_PNG)
