# Layout stream and picture of the ECO

source [file join [file dirname [info script]] .. flow settings.tcl]

# Stream the changed DEF with the cell layouts
# The memories ship no layout and stay empty cells, taken as their LEF pins.
set merge [list python3 $repo_dir/scripts/gds_merge.py --def $results_dir/final.def --top $design_top \
  --technology $klayout_technology --allow-empty $layoutless_cells --out $results_dir/final.gds]
foreach lef $lef_files {
  lappend merge --lef $lef
}
foreach gds $cell_gds_files {
  lappend merge --gds $gds
}
puts [exec {*}$merge 2>@1]

# Draw the changed layout
exec env QT_QPA_PLATFORM=offscreen DEF_FILE=$results_dir/final.def IMAGE_FILE=$results_dir/final.png \
  PLATFORM_DIR=$platform_dir openroad -no_init -no_splash -exit $repo_dir/scripts/picture.tcl \
  > $reports_dir/gds_picture.log 2>@1
puts "gds: wrote $results_dir/final.gds and $results_dir/final.png"
