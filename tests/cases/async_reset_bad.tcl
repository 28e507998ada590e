# Bad case of the asynchronous reset cone check: the D input of one DROPS register is moved onto the
# output of the core synchronizer's second cleared flop.
set block [ord::get_db_block]
set cleared {}
foreach inst [$block getInsts] {
  if {[string match "*u_core_reset_sync*" [$inst getName]] && [[$inst getMaster] findMTerm RESETN] ne "NULL"} {
    lappend cleared $inst
  }
}
set source_net ""
foreach inst $cleared {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set source_net [$iterm getNet]
    }
  }
}
set victim ""
foreach inst [$block getInsts] {
  if {[string match "*drops_rxv*" [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    set victim $inst
    break
  }
}
if {$source_net eq "" || $victim eq ""} {
  error "bad case: no cleared flop of the core synchronizer or no DROPS register found"
}
set pin [$victim findITerm D]
$pin disconnect
$pin connect $source_net
puts "bad case: [$victim getName]/D moved onto [$source_net getName]"
