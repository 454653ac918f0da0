# Hand edit that moves a register one row up

set register [$block findInst [lindex [lsort [dict keys $registers]] 0]]
lassign [$register getLocation] x y
$register setLocation $x [expr {$y + 2720}]
puts "eco: moved register [$register getName] one row up"
