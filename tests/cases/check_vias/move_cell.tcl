# Bad input for the via check: a copy of a database with its first placed cell one site to the east

read_db $::env(FAULT_DB)

foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lassign [$inst getLocation] x y
    set site [[[$inst getMaster] getSite] getWidth]
    $inst setLocation [expr {$x + $site}] $y
    puts "moved [$inst getName] from $x $y by $site"
    break
  }
}

write_db $::env(FAULT_OUT)
