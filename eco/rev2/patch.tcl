# Register revision 2: gate-level patch

# Registers by their RTL names. Every input is the QN pin of a register, so
# it holds the complement of the register's value. read_exec is loaded & request_seen & ~port_reset_seen
# & ~write, and u_port_sync.q holds {request_seen, port_reset_seen}.
set patch_registers {
    address0  {u_control.u_registers.address[0]}
    address1  {u_control.u_registers.address[1]}
    address2  {u_control.u_registers.address[2]}
    address3  {u_control.u_registers.address[3]}
    address4  {u_control.u_registers.address[4]}
    address5  {u_control.u_registers.address[5]}
    address6  {u_control.u_registers.address[6]}
    address7  {u_control.u_registers.address[7]}
    address8  {u_control.u_registers.address[8]}
    address9  {u_control.u_registers.address[9]}
    address10 {u_control.u_registers.address[10]}
    address11 {u_control.u_registers.address[11]}
    address12 {u_control.u_registers.address[12]}
    address13 {u_control.u_registers.address[13]}
    address14 {u_control.u_registers.address[14]}
    address15 {u_control.u_registers.address[15]}
    loaded    {u_control.u_registers.loaded}
    write     {u_control.u_registers.write}
    seen      {u_control.u_registers.u_port_sync.q[1]}
    in_reset  {u_control.u_registers.u_port_sync.q[0]}
    level0    {u_control.u_fifo.level[0]}
    level1    {u_control.u_fifo.level[1]}
    level2    {u_control.u_fifo.level[2]}
    level3    {u_control.u_fifo.level[3]}
    level4    {u_control.u_fifo.level[4]}
    data0     {u_control.u_registers.read_data[0]}
    data1     {u_control.u_registers.read_data[1]}
    data8     {u_control.u_registers.read_data[8]}
    data9     {u_control.u_registers.read_data[9]}
}

# Gates in order: name, spare kind, input pins and their sources. A source
# is a register's QN (q:NAME), the net now on a register's D pin (d:NAME) or
# an earlier gate. Inputs left out stay on the spare's tie cell, at 0. A gate
# with a target drives that register's D pin and takes the free spare
# nearest to it, so the gates in front of the latest D pins come first.
#
# The read value changes only under read_exec at address 0 (bits 1:0 of ID
# go from 01 to 10) and address 9 (bits 9:8 of FIFO_LEVEL go from 00 to the
# flags), where the old value of each changed bit is known. So each new D is
# the old D exclusive-or the condition.
set patch_gates {
    high_a    and3  {A q:address15 B q:address14 C q:address13}
    high_b    and3  {A q:address12 B q:address11 C q:address10}
    high_c    and3  {A q:address9 B q:address8 C q:address7}
    high_d    and3  {A q:address6 B q:address5 C q:address4}
    high_ab_n nand2 {A high_a B high_b}
    high_cd_n nand2 {A high_c B high_d}
    high_zero nor2  {A high_ab_n B high_cd_n}
    taken     nor2  {A q:loaded B q:seen}
    reading   ao22  {A1 q:in_reset A2 q:write}
    read_high and3  {A taken B reading C high_zero}
    low_zero  and3  {A q:address3 B q:address2 C q:address1}
    read_id   and3  {A read_high B low_zero C q:address0}
    low_ends  nor2  {A q:address3 B q:address0}
    low_nine  and3  {A low_ends B q:address2 C q:address1}
    read_level_n aoi22 {A1 read_high A2 low_nine}
    read_level inv  {A read_level_n}
    empty_high and3 {A q:level4 B q:level3 C q:level2}
    empty_low and3  {A read_level B q:level1 C q:level0}
    flag_empty ao22 {A1 empty_low A2 empty_high}
    flag_full nor2  {A q:level4 B read_level_n}
    level_bit8 xor2 {A d:data8 B flag_empty} data8
    level_bit9 xor2 {A d:data9 B flag_full} data9
    id_bit0   xor2  {A d:data0 B read_id} data0
    id_bit1   xor2  {A d:data1 B read_id} data1
}
