read_db $::env(BUILD_DIR)/cts.odb
set db [ord::get_db]
set block [ord::get_db_block]

# every rvt cell swapped to its slvt flavour, as an unconstrained repair would leave it; the spares are dont_touch, which repair keeps too
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL slvt_name]} {
    $inst swapMaster [$db findMaster $slvt_name]
  }
}

write_db $::env(BUILD_DIR)/vt_share_damaged.odb
