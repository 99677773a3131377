# Cells and connections of a layout database

foreach name {BUFFER_DB BUFFER_DUMP} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set connections [expr {[info exists env(BUFFER_CONNECTIONS)] && $env(BUFFER_CONNECTIONS)}]
if {![file readable $env(BUFFER_DB)]} {
  puts "FAIL: no database $env(BUFFER_DB)"
  exit 1
}

# Read the database
# The layout tool loads one database a process, so each stage is dumped by a run of its own.
if {[catch {read_db $env(BUFFER_DB)} message]} {
  puts "FAIL: $env(BUFFER_DB) does not read: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: $env(BUFFER_DB) holds no block"
  exit 1
}
puts "reading [$block getName] from $env(BUFFER_DB)"

# Write instances, and with connections their signal pins and the ports
set out [open $env(BUFFER_DUMP).part w]
puts $out "design\t[$block getName]\t$env(BUFFER_DB)"
set instances 0
set pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "inst\t[$inst getName]\t[$master getName]\t[$master getType]\t[$inst getPlacementStatus]"
  incr instances
  if {!$connections} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    puts $out "pin\t[$inst getName]\t[$mterm getName]\t[$mterm getIoType]\t[$net getName]"
    incr pins
  }
}
set ports 0
if {$connections} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
      continue
    }
    puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
    incr ports
  }
}
puts $out "end\t$instances\t$pins\t$ports"
close $out
file rename -force $env(BUFFER_DUMP).part $env(BUFFER_DUMP)
puts "  instances $instances, pins $pins, ports $ports"
puts "PASS: wrote $env(BUFFER_DUMP)"
