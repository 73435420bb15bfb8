#!/usr/bin/env tclsh

set usage {usage: tclsh asap7_7m.tcl SOURCE DEST

Makes a seven-metal copy of the ASAP7 platform of OpenROAD-flow-scripts.
SOURCE is the installed platform ($FLOW_HOME/platforms/asap7) and DEST the
folder to create, which is replaced if it exists.

The stack is cut at M7. V7, M8, V8 and M9 are removed, and V9 and Pad with
them because they stand on M9. Every place that names one of those layers
is edited:

  technology LEF       LAYER sections, and every VIA and VIARULE using them
  setRC.tcl            set_layer_rc lines of the removed vias
  rcx_patterns.rules   OpenRCX tables of the removed metals and every table
                       that couples to them, LayerCount 7
  openlane/config.tcl  entries of the LAYERS_RC and VIAS_RC lists
  make_tracks.tcl      track definitions
  config.mk            MAX_ROUTING_LAYER set to M7, the other layer settings
                       checked
  KLayout .lyt         LEF/DEF layer map, which is the map of the stream-out,
                       connectivity and symbols
  KLayout .lyp         display entries of the removed GDS layers

Signals then route on M2 to M7. The DRC deck (drc/), Liberty (lib/, linked)
and cell GDS (gds/, linked) are used as installed, as are the cell and macro
LEFs, which have no shapes above M4. The .lyt keeps the kit's LEF entry,
which the flow replaces with the LEFs of its own run.

The script stops with an error, and leaves DEST as it was, when a file, a
layer or a section that it expects is missing, when SOURCE holds a separate
layer map file, or when a copied file other than the DRC deck still names a
removed layer afterwards. DEST/removed_layers.txt lists what was removed from
each file. Two runs on the same SOURCE write the same bytes, whatever DEST is.
}

set top_metal M7
set expected_layers {V7 M8 V8 M9}
set linked_folders {lib gds}
set kept_as_installed {drc README.md}

proc fail {message} {
  error $message {} SEVENMETAL
}

proc read_file {path} {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc note {file what} {
  global removal_log
  lappend removal_log [format "%-28s %s" $file $what]
}

proc is_removed {name} {
  global removed_layers
  expr {[lsearch -exact $removed_layers $name] >= 0}
}

proc expect_gone {file found wanted} {
  set missing {}
  foreach layer $wanted {
    if {[lsearch -exact $found $layer] < 0} {
      lappend missing $layer
    }
  }
  if {[llength $missing] > 0} {
    fail "$file: expected entries for [join $missing {, }] and found none"
  }
}

# technology LEF: split into top-level sections, ending at END NAME
proc cut_tech_lef {source dest relative} {
  global top_metal expected_layers removed_layers
  set lines [split [read_file $source/$relative] "\n"]

  set sections {}
  set current {}
  set open_name ""
  foreach line $lines {
    if {$open_name eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
      if {[llength $current] > 0} {
        lappend sections [list text "" $current]
      }
      set current [list $line]
      set open_name $name
      set open_kind $kind
      continue
    }
    lappend current $line
    if {$open_name ne "" && [regexp "^END\\s+\\S+" $line]} {
      lappend sections [list $open_kind $open_name $current]
      set current {}
      set open_name ""
    }
  }
  if {$open_name ne ""} {
    fail "$relative: section $open_name has no END"
  }
  lappend sections [list text "" $current]

  # stack order of routing and cut layers
  set stack {}
  foreach section $sections {
    lassign $section kind name body
    if {$kind eq "LAYER" && [regexp {TYPE\s+(ROUTING|CUT)\s*;} [join $body "\n"]]} {
      lappend stack $name
    }
  }
  set top_index [lsearch -exact $stack $top_metal]
  if {$top_index < 0} {
    fail "$relative: no routing layer $top_metal"
  }
  set removed_layers [lrange $stack [expr {$top_index + 1}] end]
  expect_gone $relative $removed_layers $expected_layers

  set kept {}
  foreach section $sections {
    lassign $section kind name body
    if {$kind eq "LAYER" && [is_removed $name]} {
      note $relative "LAYER $name"
      continue
    }
    if {$kind eq "VIA" || $kind eq "VIARULE"} {
      set uses {}
      foreach line $body {
        if {[regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer] && [is_removed $layer]} {
          lappend uses $layer
        }
      }
      if {[llength $uses] > 0} {
        note $relative "$kind $name ([join $uses {, }])"
        continue
      }
    }
    lappend kept {*}$body
  }
  write_file $dest/$relative [join $kept "\n"]

  set metals {}
  foreach layer [lrange $stack 0 $top_index] {
    if {[regexp {^M\d+$} $layer]} {
      lappend metals $layer
    }
  }
  return $metals
}

proc cut_set_rc {source dest} {
  set file setRC.tcl
  set kept {}
  set found {}
  foreach line [split [read_file $source/$file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)} $line -> layer] && [is_removed $layer]} {
      lappend found $layer
      note $file "set_layer_rc $layer"
      continue
    }
    lappend kept $line
  }
  # the kit gives M8 and M9 no layer RC, so only the vias are expected here
  expect_gone $file $found {V7 V8}
  write_file $dest/$file [join $kept "\n"]
}

proc cut_tracks {source dest} {
  set file openRoad/make_tracks.tcl
  set kept {}
  set found {}
  foreach line [split [read_file $source/$file] "\n"] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && [is_removed $layer]} {
      lappend found $layer
      note $file "make_tracks $layer"
      continue
    }
    lappend kept $line
  }
  expect_gone $file $found {M8 M9}
  write_file $dest/$file [join $kept "\n"]
}

proc check_config {source dest} {
  global top_metal
  set file config.mk
  set text [read_file $source/$file]
  if {![regexp -line {^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> layer]} {
    fail "$file: no MAX_ROUTING_LAYER"
  }
  if {$layer ne $top_metal} {
    regsub -line {^(export\s+MAX_ROUTING_LAYER\s*\??=\s*)\S+} $text "\\1$top_metal" text
    note $file "MAX_ROUTING_LAYER $layer, now $top_metal"
  }
  foreach variable {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
    if {![regexp -line "^export\\s+$variable\\s*\\??=\\s*(\\S+)" $text -> layer]} {
      fail "$file: no $variable"
    }
    if {[is_removed $layer]} {
      fail "$file: $variable is $layer, above $top_metal"
    }
  }
  write_file $dest/$file $text
}

proc cut_openlane_rc {source dest} {
  set file openlane/config.tcl
  set text [read_file $source/$file]
  set found {}
  foreach list_name {VIAS_RC LAYERS_RC} {
    set pattern "set ::env\\($list_name\\) \"(\[^\"\]*)\""
    if {![regexp -indices $pattern $text -> range]} {
      fail "$file: no $list_name list"
    }
    set body [string range $text {*}$range]
    set entries {}
    foreach entry [split $body ","] {
      regsub {^\\\n} $entry "" entry
      set entry [string trimright $entry]
      set layer [lindex $entry 0]
      if {[is_removed $layer]} {
        lappend found $layer
        note $file "$list_name $layer"
        continue
      }
      lappend entries $entry
    }
    set text [string replace $text {*}$range "\\\n[join $entries ",\\\n"]"]
  }
  expect_gone $file $found {V7 V8 M8 M9}
  write_file $dest/$file $text
}

# OpenRCX rules: tables are numbered by metal level, Pad being level 10
proc cut_rcx_rules {source dest metals} {
  set file rcx_patterns.rules
  set top [llength $metals]
  set chunks {}
  set current {}
  foreach line [split [read_file $source/$file] "\n"] {
    if {[regexp {^(Metal \d+|END DensityModel)} $line] && [llength $current] > 0} {
      lappend chunks $current
      set current {}
    }
    lappend current $line
  }
  lappend chunks $current

  if {![regexp {LayerCount\s+(\d+)} [join [lindex $chunks 0] "\n"] -> count]} {
    fail "$file: no LayerCount"
  }
  if {$count <= $top} {
    fail "$file: LayerCount $count, expected more than $top"
  }

  set kept {}
  set dropped_levels {}
  set dropped_tables 0
  foreach chunk $chunks {
    set header [lindex $chunk 0]
    if {![regexp {^Metal (\d+) (\w+)(.*)$} $header -> level kind rest]} {
      lappend kept {*}$chunk
      continue
    }
    set levels [concat $level [regexp -all -inline {\d+} $rest]]
    set highest [tcl::mathfunc::max {*}$levels]
    if {$level > $top} {
      lappend dropped_levels $level
      incr dropped_tables
      continue
    }
    if {$highest > $top} {
      incr dropped_tables
      continue
    }
    # the top metal has nothing above it: empty UNDER tables, no OVERUNDER
    if {$level == $top && [string trim $rest] eq ""} {
      if {$kind eq "OVERUNDER"} {
        incr dropped_tables
        continue
      }
      if {$kind eq "UNDER" || $kind eq "DIAGUNDER"} {
        lappend kept $header "WIDTH Table 0 entries: " ""
        continue
      }
    }
    lappend kept {*}$chunk
  }
  set dropped_levels [lsort -integer -unique $dropped_levels]
  foreach level [list [expr {$top + 1}] [expr {$top + 2}]] {
    if {[lsearch -exact $dropped_levels $level] < 0} {
      fail "$file: no tables for metal level $level"
    }
  }
  set text [join $kept "\n"]
  regsub {LayerCount\s+\d+} $text "LayerCount $top" text
  note $file "metal levels [join $dropped_levels {, }] and $dropped_tables tables, LayerCount $count to $top"
  write_file $dest/$file $text
}

proc cut_klayout_tech {source dest} {
  global removed_gds_layers
  set file KLayout/asap7.lyt
  set text [read_file $source/$file]

  if {![regexp -indices {<lefdef>.*?<layer-map>layer_map\(([^)]*)\)</layer-map>} $text -> range]} {
    fail "$file: no LEF/DEF layer map"
  }
  set entries {}
  set found {}
  set removed_gds_layers {}
  foreach entry [split [string range $text {*}$range] ";"] {
    if {![regexp {^'(\w+)(\.\w+)? : (\d+)/(\d+)'$} $entry -> layer purpose gds datatype]} {
      fail "$file: layer map entry $entry not understood"
    }
    if {[is_removed $layer]} {
      lappend found $layer
      lappend removed_gds_layers $gds
      note $file "layer map $layer$purpose $gds/$datatype"
      continue
    }
    lappend entries $entry
  }
  set text [string replace $text {*}$range [join $entries ";"]]

  set kept {}
  foreach line [split $text "\n"] {
    if {[regexp {<connection>([^<]*)</connection>} $line -> connection]} {
      set layers [split $connection ","]
      set hits [lmap layer $layers {expr {[is_removed $layer] ? $layer : [continue]}}]
      if {[llength $hits] > 0} {
        lappend found {*}$hits
        note $file "connection $connection"
        continue
      }
    }
    if {[regexp {<symbols>(\w+)=} $line -> layer] && [is_removed $layer]} {
      note $file "symbol $layer"
      continue
    }
    lappend kept $line
  }
  expect_gone $file [lsort -unique $found] {V7 M8 V8 M9}
  set removed_gds_layers [lsort -integer -unique $removed_gds_layers]
  write_file $dest/$file [join $kept "\n"]
}

proc cut_klayout_properties {source dest} {
  global removed_gds_layers
  set file KLayout/asap7.lyp
  set text [read_file $source/$file]
  set kept {}
  set found {}
  set start 0
  while {[regexp -indices -start $start {\n <properties>.*?\n </properties>} $text block]} {
    lassign $block first last
    append kept [string range $text $start [expr {$first - 1}]]
    set properties [string range $text $first $last]
    if {[regexp {<source>(\d+)/(\d+)@} $properties -> gds datatype]
        && [lsearch -exact $removed_gds_layers $gds] >= 0} {
      lappend found $gds
      note $file "properties $gds/$datatype"
    } else {
      append kept $properties
    }
    set start [expr {$last + 1}]
  }
  append kept [string range $text $start end]
  expect_gone $file [lsort -unique $found] $removed_gds_layers
  write_file $dest/$file $kept
}

# every copied text file outside the DRC deck must be free of removed layers
proc sweep {dest} {
  global removed_layers linked_folders kept_as_installed
  set pattern "\\m([join $removed_layers |])\\M"
  set pending [list $dest]
  while {[llength $pending] > 0} {
    set folder [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach path [glob -nocomplain -directory $folder *] {
      set name [file tail $path]
      set relative [string range $path [expr {[string length $dest] + 1}] end]
      if {[lsearch -exact [concat $linked_folders $kept_as_installed] $relative] >= 0} {
        continue
      }
      if {[file isdirectory $path]} {
        lappend pending $path
        continue
      }
      if {[string match *.gz $name] || [string match *.gds $name]} {
        continue
      }
      set number 0
      foreach line [split [read_file $path] "\n"] {
        incr number
        set code [lindex [split $line "#"] 0]
        if {[regexp $pattern $code -> layer]} {
          fail "$relative:$number still names $layer: [string trim $line]"
        }
      }
    }
  }
}

proc build {source dest} {
  global linked_folders removal_log removed_layers top_metal
  set source [file normalize $source]
  set dest [file normalize $dest]
  if {![file isdirectory $source]} {
    fail "no platform folder $source"
  }

  set config [read_file $source/config.mk]
  if {![regexp -line {^export\s+TECH_LEF\s*\??=\s*\$\(PLATFORM_DIR\)/(\S+)} $config -> tech_lef]} {
    fail "config.mk: no TECH_LEF under \$(PLATFORM_DIR)"
  }

  # ORFS streams out with any *map file of the installed platform in place of the
  # .lyt map, and it reads that file from FLOW_HOME, not from this copy.
  set layer_maps [glob -nocomplain -types f -directory $source *map]
  if {[llength $layer_maps] > 0} {
    fail "[join $layer_maps {, }]: separate layer map files are not cut, and the flow would stream with them"
  }

  set work $dest.partial
  file delete -force $work
  file mkdir $work
  foreach path [lsort [glob -directory $source *]] {
    set name [file tail $path]
    if {[lsearch -exact $linked_folders $name] >= 0} {
      file link -symbolic $work/$name $path
    } else {
      file copy $path $work/$name
    }
  }

  set removal_log {}
  set metals [cut_tech_lef $source $work $tech_lef]
  cut_set_rc $source $work
  cut_rcx_rules $source $work $metals
  cut_openlane_rc $source $work
  cut_tracks $source $work
  check_config $source $work
  cut_klayout_tech $source $work
  cut_klayout_properties $source $work
  foreach name $linked_folders {
    if {![file isdirectory $source/$name]} {
      fail "missing folder $source/$name"
    }
  }
  sweep $work

  set summary "top metal $top_metal, removed layers [join $removed_layers {, }]\n"
  append summary "written by flow/asap7_7m.tcl from $source\n\n"
  append summary [join $removal_log "\n"] "\n"
  write_file $work/removed_layers.txt $summary

  file delete -force $dest
  file rename $work $dest
  puts -nonewline $summary
}

if {[llength $argv] != 2 || [string match -* [lindex $argv 0]]} {
  puts stderr $usage
  exit 2
}
lassign $argv source dest
if {[catch {build $source $dest} message options]} {
  catch {file delete -force [file normalize $dest].partial}
  if {[dict get $options -errorcode] eq "SEVENMETAL"} {
    puts stderr "asap7_7m: error: $message"
  } else {
    puts stderr "asap7_7m: error: [dict get $options -errorinfo]"
  }
  exit 1
}
