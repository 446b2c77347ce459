# Views of the partition for the top: the LEF abstract, or the Liberty of one corner.
# VIEW_STAGE=place gives the estimate views, VIEW_STAGE=final those of the routed partition.
source [file dirname [info script]]/setup.tcl
set view_stage [env_or VIEW_STAGE place]
set view_dir $build_dir/[expr {$view_stage eq "place" ? "abstract" : "views"}]
file mkdir $view_dir
set corner [env_or CORNER ""]

if {$corner eq ""} {
  read_db $build_dir/$view_stage.odb

  # Signal layers are closed over the whole partition, which keeps them for its own wires;
  # Metal5 and TopMetal1 keep only the grid's shapes, which leaves the corridor to the top
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_factor 0 $view_dir/$design.lef
} else {
  # One corner a session, so that each view keeps its own clock-to-output; the clock
  # port has no driving cell here, which would otherwise enter every arc
  set ::env(SDC_TIMING_VIEW) 1
  set corners [list $corner]
  if {$view_stage eq "place"} {
    load_stage place
    estimate_parasitics -placement
  } else {
    set ::clock_tree_built 1
    load_stage $view_stage
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/view_$corner.spef
    read_parasitics $build_dir/view_$corner.spef
  }
  write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
}
