# Every supply pin on its net, and each supply net in one piece

global_connect

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set signal [[$iterm getMTerm] getSigType]
    if {$signal ne "POWER" && $signal ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $signal} {
      incr unconnected
      if {$unconnected <= 5} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $signal net"
      }
    }
  }
}
if {$unconnected > 0} {
  error "supply: $unconnected supply pins unconnected"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    error "supply: $net grid check failed: $message"
  }
}
puts "supply: every supply pin connected, VDD and VSS grids checked"
