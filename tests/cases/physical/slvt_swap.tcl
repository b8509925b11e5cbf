# Bad input for the physical check: every third logic cell becomes SLVT,
# which puts the share above its limit.
read_db $::env(CHECK_DB)
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> cell]} {
    continue
  }
  if {[incr index] % 3 == 0} {
    set slvt [$db findMaster ${cell}_ASAP7_75t_SL]
    if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
      incr swapped
    }
  }
}
puts "slvt_swap: $swapped cells swapped"
write_db $::env(CHECK_BAD_DB)
