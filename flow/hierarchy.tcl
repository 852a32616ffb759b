# Module queries on a flattened database

# Module name without Yosys's parameter tag or the uniquifying suffix
proc module_base {module_inst} {
  set name [[$module_inst getMaster] getName]
  foreach suffix [list "_[$module_inst getName]" "_[$module_inst getHierarchicalName]"] {
    if {[string equal [string range $name end-[expr {[string length $suffix] - 1}] end] $suffix]} {
      set name [string range $name 0 end-[string length $suffix]]
    }
  }
  regsub {^\$paramod\\+} $name {} name
  regsub {\\.*$} $name {} name
  return $name
}

# Hierarchical names of every instance of a module
proc module_paths {block module} {
  set paths {}
  foreach module_inst [$block getModInsts] {
    if {[module_base $module_inst] eq $module} { lappend paths [$module_inst getHierarchicalName] }
  }
  return $paths
}

# True when an instance lies under one of the paths
proc under_paths {inst paths} {
  set name [$inst getName]
  foreach path $paths {
    if {[string first "$path/" $name] == 0} { return 1 }
  }
  return 0
}

# Scan twin of a plain flop master, or an empty string
proc scan_twin {master} {
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} { return "" }
  set twin [[ord::get_db] findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
  if {$twin eq "NULL"} { return "" }
  return $twin
}

# Area of a master in square microns
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
