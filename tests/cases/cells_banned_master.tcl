read_db $::env(IN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set banned [$db findMaster NAND2xp33_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {[string match NAND2x1_ASAP7_75t_* [[$inst getMaster] getName]]} {
        $inst swapMaster $banned
        puts "swapped [$inst getName] to NAND2xp33_ASAP7_75t_R"
        break
    }
}
write_db $::env(OUT_DB)
