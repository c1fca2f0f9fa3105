# Record of the cells that hold repair adds

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Write each instance that is not among the names from before, with its master
proc record_added_cells {before file} {
  set handle [open $file w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $handle "[$inst getName] [[$inst getMaster] getName]"
      incr count
    }
  }
  close $handle
  puts "hold record: $count cells added, listed in $file"
}
