# Cell with its VDD pin off the supply

# Take the VDD pin of the first logic cell in name order off its net
set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm VDD] ne "NULL" ? $inst : [continue]} }]]
set cell [lindex $cells 0]
[$cell findITerm VDD] disconnect
puts "route_check: test edit took [$cell getName]/VDD off VDD"
