# GDS of a finished block, and its picture

proc stream_gds {name} {
  global build platform vt_tags

  # KLayout finds the LEF files in the .lyt relative to the DEF's folder. Streamed with
  # paths that resolve elsewhere, the GDS silently loses its vias.
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/fakeram7_2048x39.lef]
  set gds_files {}
  foreach vt $vt_tags {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  set def_folder [file normalize $build]
  set lef_entries ""
  foreach lef $lefs {
    set relative [exec realpath --relative-to=$def_folder $lef]
    append lef_entries "<lef-files>$relative</lef-files>"
  }
  set template [open $platform/KLayout/asap7.lyt]
  set tech [regsub {<lef-files>.*?</lef-files>} [read $template] $lef_entries]
  close $template
  set lyt [open $build/klayout.lyt w]
  puts -nonewline $lyt $tech
  close $lyt
  set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
  exec klayout -zz -rd design_name=[[ord::get_db_block] getName] -rd in_def=$build/$name.def \
    -rd in_files=$gds_files -rd seal_file= -rd out_file=$build/$name.gds \
    -rd tech_file=$build/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

  set ::env(QT_QPA_PLATFORM) offscreen
  save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Misc/Detailed view} true} $build/reports/$name.png
}
