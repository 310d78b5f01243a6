# Hand-off views of the routed block at one corner
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)

# Parasitics
# This step runs in the open tool, whose extraction the sign-off also runs, because the place-and-route
# engine's own extraction put worst setup at ss 0.126 ns below the sign-off's. That extraction takes
# each cut's resistance from the technology layer (set_layer_rc does not reach it), in ohms from the
# kit's nominal LEF at every corner, as in the sign-off's parasitics.
if { $::env(STEP) == "parasitics" } {
  set tech [ord::get_db_tech]
  set layer ""
  set cut 0
  set cuts 0
  set handle [open $::env(VIA_LEF)]
  foreach line [split [read $handle] \n] {
    if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
      set layer $name
      set cut 0
    } elseif { [regexp {^\s*END\s} $line] } {
      set cut 0
    } elseif { [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
      set cut 1
    } elseif { $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
      set found [$tech findLayer $layer]
      if { $found == "NULL" } {
        error "cut layer $layer of $::env(VIA_LEF) is not in the layout's technology"
      }
      $found setResistance $ohms
      puts "via $layer $ohms ohm"
      incr cuts
    }
  }
  close $handle
  if { $cuts == 0 } {
    error "no cut layer resistance in $::env(VIA_LEF)"
  }

  define_process_corner -ext_model_index 0 $::env(CORNER)
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $::env(SPEF)
} else {
  read_spef $::env(SPEF)

  # Constraints
  # The driving cell is left out, because the timing model would otherwise count it into every arc.
  file mkdir $::env(WORK_DIR)
  set constraints [file join $::env(WORK_DIR) swa_$::env(CORNER).sdc]
  set source [open $::env(SDC)]
  set copy [open $constraints w]
  foreach line [split [read -nonewline $source] \n] {
    if { ![regexp {^\s*set_driving_cell\s} $line] } {
      puts $copy $line
    }
  }
  close $source
  close $copy

  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]

  # Timing model
  write_timing_model -library_name $::env(LIBRARY) -cell_name [current_design] $::env(MODEL)

  # Abstract, from one corner only
  # The blockages follow the shapes, because blocking whole layers over the die would also close
  # the notch, which the chip uses, and the pins on its edges.
  if { [info exists ::env(ABSTRACT)] && $::env(ABSTRACT) != "" } {
    write_abstract_lef $::env(ABSTRACT)
  }
}
