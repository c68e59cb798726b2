source $::env(FLOW_DIR)/load.tcl

# One bank read clock moved onto the clock port net, far ahead of the window.
set bank [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}
}] 0]
set iterm [$bank findITerm rclk]
$iterm disconnect
$iterm connect [$block findNet clk]
puts "moved [$bank getName]/rclk onto clk"
write_db $::env(STAGE_OUT)
