# Clock tree of a database as lines, for the ECO's difference against the signed-off stash
# (make eco-clock-diff): one line per clock cell (name, master, location) and one per clock
# sink (sink instance and the instance that drives its clock net). The [frozen] except list of
# signoff/mpt_stash_eco.toml is the set of added clock cells and moved sinks that the
# difference of the two files gives.
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set out [open $::env(CLOCK_OUT) w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  set from [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      puts $out "sink [[$iterm getInst] getName] $from"
    }
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    puts $out "cell [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
}
close $out
