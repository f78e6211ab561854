set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x64 fakeram_32x46 fakeram7_64x28} {
  read_lef $platform/lef/$ram.lef
}
# only the connections change, so the cells need no liberty
suppress_message ORD 2011
read_verilog $::env(BUILD_DIR)/synth.v
link_design chinquapin
set block [ord::get_db_block]

# the register behind s_axis_tready, through buffers and inverters
set net [[$block findBTerm s_axis_tready] getNet]
while 1 {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "damage: s_axis_tready has no driving cell"
  }
  if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
  set net [[$driver findITerm A] getNet]
}
if {![[$driver getMaster] isSequential]} {
  error "damage: s_axis_tready comes from [[$driver getMaster] getName], not a register"
}

# that register loses its reset and takes its own inverted output, so it never leaves the unknown state
set data [$driver findITerm D]
$data disconnect
$data connect [[$driver findITerm QN] getNet]
puts "damage: [$driver getName] ([[$driver getMaster] getName]) now takes its own output"

write_verilog $::env(BUILD_DIR)/xcheck_damaged.v
