# Gates of release 2.1's metal-only change, each to be made from a free spare cell
#
# Each entry is: name, spare cell, and the net of each input pin. The output drives a new
# net named eco_NAME, and the loads of the gate that ends in a register are named in
# eco_loads below. An input net is given as one of:
#   qn REGISTER        the register's QN net, its own value inverted
#   gate NAME          the output of another gate of this list
#   d REGISTER         the net that drives the register's D pin in release 2.0
#   feedback REGISTER  the net that carries the register's own value into its D logic,
#                      either its QN net or the output of an inverter of it
# Registers are named as in the RTL, without the suffix that synthesis appends.

set eco_gates {
    address_any_15_14 NAND2x1 {A {qn u_bridge_qtr.access_address[15]} B {qn u_bridge_qtr.access_address[14]}}
    address_any_13_12 NAND2x1 {A {qn u_bridge_qtr.access_address[13]} B {qn u_bridge_qtr.access_address[12]}}
    address_any_11_10 NAND2x1 {A {qn u_bridge_qtr.access_address[11]} B {qn u_bridge_qtr.access_address[10]}}
    address_any_9_8   NAND2x1 {A {qn u_bridge_qtr.access_address[9]} B {qn u_bridge_qtr.access_address[8]}}
    address_any_7_6   NAND2x1 {A {qn u_bridge_qtr.access_address[7]} B {qn u_bridge_qtr.access_address[6]}}
    address_any_5_4   NAND2x1 {A {qn u_bridge_qtr.access_address[5]} B {qn u_bridge_qtr.access_address[4]}}
    address_zero_15_12 NOR2x1 {A {gate address_any_15_14} B {gate address_any_13_12}}
    address_zero_11_8  NOR2x1 {A {gate address_any_11_10} B {gate address_any_9_8}}
    address_zero_7_4   NOR2x1 {A {gate address_any_7_6} B {gate address_any_5_4}}
    address_high_n     NAND2x1 {A {gate address_zero_15_12} B {gate address_zero_11_8}}

    write_access   NOR2x1  {A {qn u_bridge_qtr.access} B {qn u_bridge_qtr.access_write}}
    index_3        NOR2x1  {A {qn u_bridge_qtr.access_address[3]} B {qn u_bridge_qtr.access_address[2]}}
    write_low_n    NAND2x1 {A {gate address_zero_7_4} B {gate write_access}}
    write_high     NOR2x1  {A {gate address_high_n} B {gate write_low_n}}
    status_write_n NAND2x1 {A {gate write_high} B {gate index_3}}

    clear_25 NOR2x1 {A {gate status_write_n} B {qn u_bridge_qtr.access_data[25]}}
    clear_26 NOR2x1 {A {gate status_write_n} B {qn u_bridge_qtr.access_data[26]}}
    clear_27 NOR2x1 {A {gate status_write_n} B {qn u_bridge_qtr.access_data[27]}}
    clear_28 NOR2x1 {A {gate status_write_n} B {qn u_bridge_qtr.access_data[28]}}
    clear_29 NOR2x1 {A {gate status_write_n} B {qn u_bridge_qtr.access_data[29]}}

    out_of_range_keep  NAND2x1 {A {gate clear_25} B {qn u_deskew.u_control.out_of_range}}
    out_of_range_next  AO22x1  {A1 {d u_registers.out_of_range} A2 {gate out_of_range_keep}
                                B1 {d u_registers.out_of_range} B2 {gate out_of_range_keep}}
    align_error_keep   NAND2x1 {A {gate clear_26} B {qn u_deskew.u_merge.align_error}}
    align_error_next   AO22x1  {A1 {d u_registers.align_error} A2 {gate align_error_keep}
                                B1 {d u_registers.align_error} B2 {gate align_error_keep}}

    queue_0_keep NAND2x1 {A {gate clear_27} B {qn u_deskew.g_trio[0].u_writer.stage2_high}}
    queue_0_hold AO22x1  {A1 {feedback u_deskew.g_trio[0].u_queue.overflow} A2 {gate queue_0_keep}
                          B1 {feedback u_deskew.g_trio[0].u_queue.overflow} B2 {gate queue_0_keep}}
    queue_1_keep NAND2x1 {A {gate clear_28} B {qn u_deskew.g_trio[1].u_writer.stage2_high}}
    queue_1_hold AO22x1  {A1 {feedback u_deskew.g_trio[1].u_queue.overflow} A2 {gate queue_1_keep}
                          B1 {feedback u_deskew.g_trio[1].u_queue.overflow} B2 {gate queue_1_keep}}
    queue_2_keep NAND2x1 {A {gate clear_29} B {qn u_deskew.g_trio[2].u_writer.stage2_high}}
    queue_2_hold AO22x1  {A1 {feedback u_deskew.g_trio[2].u_queue.overflow} A2 {gate queue_2_keep}
                          B1 {feedback u_deskew.g_trio[2].u_queue.overflow} B2 {gate queue_2_keep}}

    write_true   INVx2   {A {qn u_bridge_qtr.access_write}}
    read_access  NOR2x1  {A {qn u_bridge_qtr.access} B {gate write_true}}
    read_low_n   NAND2x1 {A {gate address_zero_7_4} B {gate read_access}}
    read_high    NOR2x1  {A {gate address_high_n} B {gate read_low_n}}
    read_high_n  INVx2   {A {gate read_high}}
    index_any    NAND2x1 {A {qn u_bridge_qtr.access_address[3]} B {qn u_bridge_qtr.access_address[2]}}
    id_read      NOR2x1  {A {gate read_high_n} B {gate index_any}}
    id_read_n    INVx2   {A {gate id_read}}
    id_bit_0     AO22x1  {A1 {d u_registers.access_read_data[0]} A2 {gate id_read_n}
                          B1 {d u_registers.access_read_data[0]} B2 {gate id_read_n}}
    id_bit_1     AO22x1  {A1 {d u_registers.access_read_data[1]} A2 {d u_registers.access_read_data[1]}
                          B1 {d u_registers.access_read_data[0]} B2 {gate id_read}}
}

# Loads: the gate's output takes over the register's D pin, or the pin of its D logic that
# the feedback net fed
set eco_loads {
    out_of_range_next {d u_registers.out_of_range}
    align_error_next  {d u_registers.align_error}
    queue_0_hold      {feedback u_deskew.g_trio[0].u_queue.overflow}
    queue_1_hold      {feedback u_deskew.g_trio[1].u_queue.overflow}
    queue_2_hold      {feedback u_deskew.g_trio[2].u_queue.overflow}
    id_bit_0          {d u_registers.access_read_data[0]}
    id_bit_1          {d u_registers.access_read_data[1]}
}
