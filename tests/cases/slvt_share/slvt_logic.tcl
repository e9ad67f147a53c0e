# Every RVT logic cell becomes SLVT, which puts SLVT far above a quarter
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(AND|OR|NAND|NOR|AO|OA|XOR|XNOR)(.*)_ASAP7_75t_R$} $name -> kind rest]} {
        set master [$db findMaster ${kind}${rest}_ASAP7_75t_SL]
        if {$master ne "NULL"} {
            $inst swapMaster $master
        }
    }
}
