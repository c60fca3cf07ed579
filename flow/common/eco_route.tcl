# Detailed route of an ECO's unrouted nets

# A router that starts from a routed database can stop with DRT-1231 (a pin
# without an access point) on a net that it was not asked to route. The nets
# on that pin's instance and its neighbours within 2 um then lose their wires
# too, and the router runs again, at most four times in all.
proc clear_around {block pin_name} {
  set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "ECO route: instance $inst_name of pin $pin_name not found"
  }
  set box [$inst getBBox]
  set reach [ord::microns_to_dbu 2.0]
  set cleared 0
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < [$box xMin] - $reach || [$obox xMin] > [$box xMax] + $reach
        || [$obox yMax] < [$box yMin] - $reach || [$obox yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  return $cleared
}

# The router's attempts; the log is this session's own, where the router
# names the pin
proc route_eco {block log_file drc_report} {
  set attempt 1
  while {1} {
    set failed [catch {
      detailed_route -output_drc $drc_report -verbose 1
    } message]
    if {!$failed} {
      break
    }
    # The pin is named in the router's own message, in this session's log.
    set pin ""
    regexp {Pin (\S+) does not have access point} $message -> pin
    set log [open $log_file]
    foreach line [split [read $log] "\n"] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
    }
    close $log
    if {$pin eq "" || $attempt >= 4} {
      error "ECO route: attempt $attempt stopped: $message"
    }
    set cleared [clear_around $block $pin]
    puts "ECO route: attempt $attempt stopped on DRT-1231 at $pin; $cleared wires around it destroyed"
    incr attempt
  }
  return $attempt
}
