# Copy a database with one standard cell moved by one site, for the frozen table's failure test
# INPUT, OUTPUT: databases; the cell is the first logic cell in name order that is not fill or a tap
read_db $::env(INPUT)
set block [ord::get_db_block]
set names [lsort [lmap inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  expr {[[$inst getMaster] isBlock] || [string match FILLER* $master] || [string match TAPCELL* $master] ||
        [string match DECAP* $master] ? [continue] : [$inst getName]}
}]]
if {![llength $names]} {
  error "frozen: no logic cell in $::env(INPUT)"
}
set inst [$block findInst [lindex $names 0]]
lassign [$inst getLocation] x y
set site [[lindex [$block getRows] 0] getSite]
set step [$site getWidth]
$inst setLocation [expr {$x + $step}] $y
puts "frozen: moved [$inst getName] ([[$inst getMaster] getName]) from $x $y by $step DBU"
write_db $::env(OUTPUT)
