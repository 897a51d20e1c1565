# Partition with one register late on the core clock

read_db $::env(CLOCKS_PART_DB)
set block [ord::get_db_block]

# Find a correlator register, which runs on the core clock
set register ""
foreach inst [$block getInsts] {
    if {![string match {g_corr*} [$inst getName]]} continue
    if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set register $inst
    break
}
if {$register eq ""} {
    error "case: no register found"
}

# Hang it behind ten small buffers at its own location
set master [[ord::get_db] findMaster sg13g2_buf_1]
set pin [$register findITerm CLK]
set previous [$pin getNet]
lassign [$register getLocation] x y
$pin disconnect
for {set stage 0} {$stage < 10} {incr stage} {
    set buffer [odb::dbInst_create $block $master "late_clock_$stage"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "late_clock_${stage}_net"]
    $previous setSigType CLOCK
    [$buffer findITerm X] connect $previous
}
$pin connect $previous
puts "case: [$register getName] hangs behind 10 buffers"

# Remove the signal wires
# The new nets have none, and the check times a database that is only partly routed by neither extraction nor
# estimate, so the whole case is timed from placement.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
}
puts "case: removed the wires of $removed nets"

write_db $::env(CLOCKS_BAD_DB)
puts "case: wrote $::env(CLOCKS_BAD_DB)"
