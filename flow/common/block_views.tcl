# ============================================================================
# block_views.tcl : abstract and timing view of a level, one corner
# ============================================================================

# Only this corner's Liberty is read. With several corners in one session,
# the fast view takes the slow clock-to-output and hides hold at the top.
set corner   $::env(VIEW_CORNER)
set lib_list [string toupper $corner]_LIB_FILES

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib_file $::env($lib_list) {
  read_liberty $lib_file
}

read_db $::env(VIEW_ODB)

# A level past its clock tree brings the tree, and once routed its
# parasitics. The SDC has no set_driving_cell, which write_timing_model
# would otherwise fold into every input arc.
set routed [expr {![string match "*3_place.odb" $::env(VIEW_ODB)]}]
set spef   [file rootname $::env(VIEW_ODB)].spef
set ::clock_tree_built $routed
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# write_timing_model adds the source latency to the model
set_clock_latency -source 0 [all_clocks]

set name     $::env(VIEW_NAME)
set lib_path $::env(VIEWS_DIR)/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $name $lib_path

# Before its tree the block's clock passes unbuffered clock gates, and
# the model's maximum clock tree path (about 770 ps at SS) is that of the
# raw gated nets. The top, timed with ideal clocks, subtracts it from every
# output arc (rsp_data seen 550 ps before the edge), so a placed view gets
# zero like the minimum, which matches its data arcs from an ideal edge.
if {!$routed} {
  set file [open $lib_path]
  set text [read $file]
  close $file
  regsub -all {(max_clock_tree_path;.*?values\(")[-0-9.eE+]+(".*?values\(")[-0-9.eE+]+"} \
    $text {\10.00000\20.00000"} text
  set file [open $lib_path w]
  puts -nonewline $file $text
  close $file
}

# Input slew limit
# The model's setup and hold at each input are single values taken at an
# ideal input edge, and the buffer behind a pin is 37 ps slower at SS with
# 160 ps of input slew (BUFx2). Without a limit in the view, the top's
# repair left partition pins at up to 1.46 ns of slew (run 042, flat
# timing). Data inputs get max_transition 160 ps, so the top repairs to it
# and its sign-off checks it.
set file [open $lib_path]
set text [read $file]
close $file
regsub -all {(\n( *)direction : input;\n)(?! *clock : true;)} $text \
  "\\1\\2max_transition : 160;\n" text
set file [open $lib_path w]
puts -nonewline $file $text
close $file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$name.lef
}
