# ============================================================================
# revision1_edits.tcl : spare connections of metal revision 1
# ============================================================================
# Each edit is {cell pin net}. Nets named metal_* are new; every other net
# is one of the base's own, named by its final netlist. The functions that
# the edits read from the base, with registers as the RTL names them:
#
#   _11794_   next state of u_ahb_regs.hrdata[8], from OAI21 _28964_
#   _11873_   ~(decide & ~address_write & (address_word == 0)), a read of ID
#   _01284_   ~access_data[27], the QN of u_ahb_regs.access_data[27]
#   net3578   access_data[24]      _15635_   ~access_data[24]
#   net3579   access_data[25]      _15638_   ~access_data[25]
#   net6677   access_data[26]      _15636_   ~access_data[26]
#
# net6677 reaches M6, so it gains no pin here: its own copy of bit 26 is
# made from _15636_ by a spare inverter, and the pin that it loses is cut
# from its M1 via (trimmed, scratch_route.tcl).
#
# The base decodes INJECT's slice number into eight select terms, one for
# each cfg_valid flop, from these six literals. Each literal's use in those
# terms is replaced by its OR with bit 27 (a NAND2 of the opposite literal
# and ~bit 27), so that every select term is true when bit 27 is set. The
# inject_now and reset paths into the flops are left as they are: the base
# carries inject_now 90 um east on M6 and M7, which the revision may not
# use, and a shared term built from it on M2 to M5 missed setup by 31 ps.
#
# Each function was found by exact evaluation of the net's cone over its
# registers. The edited netlist is proved equal to the revision's RTL by
# equivalence, so a base whose names no longer carry these functions fails
# there.

set metal_edits {
    {spare_t_01_inv0  A  _11873_}
    {spare_t_01_inv0  Y  metal_read_id_term}
    {spare_t_01_or0   A  _11794_}
    {spare_t_01_or0   B  metal_read_id_term}
    {spare_t_01_or0   Y  metal_read_id}
    {{u_ahb_regs.hrdata\[8\]$_DFFE_PP_} D metal_read_id}

    {spare_t_02_buf0  A  _01284_}
    {spare_t_02_buf0  Y  metal_data27_n}
    {spare_t_05_buf0  A  metal_data27_n}
    {spare_t_05_buf0  Y  metal_data27_n_east}

    {spare_t_05_nand0 A  _15636_}
    {spare_t_05_nand0 B  metal_data27_n}
    {spare_t_05_nand0 Y  metal_select26}
    {_32812_          A  metal_select26}

    {spare_t_05_inv0  A  _15636_}
    {spare_t_05_inv0  Y  metal_data26}
    {spare_t_05_nand1 A  metal_data26}
    {spare_t_05_nand1 B  metal_data27_n}
    {spare_t_05_nand1 Y  metal_select26_n}
    {_32805_          A  metal_select26_n}

    {spare_t_10_nand0 A  _15635_}
    {spare_t_10_nand0 B  metal_data27_n_east}
    {spare_t_10_nand0 Y  metal_select24}
    {_32809_          B3 metal_select24}
    {_32811_          B1 metal_select24}
    {_32814_          B3 metal_select24}
    {_32817_          A1 metal_select24}

    {spare_t_10_nand1 A  net3578}
    {spare_t_10_nand1 B  metal_data27_n_east}
    {spare_t_10_nand1 Y  metal_select24_n}
    {_32808_          B1 metal_select24_n}
    {_32810_          B1 metal_select24_n}
    {_32813_          B1 metal_select24_n}
    {_32815_          B1 metal_select24_n}

    {spare_t_11_nand0 A  _15638_}
    {spare_t_11_nand0 B  metal_data27_n_east}
    {spare_t_11_nand0 Y  metal_select25}
    {_32810_          B3 metal_select25}
    {_32811_          B3 metal_select25}
    {_32815_          B3 metal_select25}
    {_32817_          A3 metal_select25}

    {spare_t_11_nand1 A  net3579}
    {spare_t_11_nand1 B  metal_data27_n_east}
    {spare_t_11_nand1 Y  metal_select25_n}
    {_32808_          B3 metal_select25_n}
    {_32809_          B1 metal_select25_n}
    {_32813_          B3 metal_select25_n}
    {_32814_          B1 metal_select25_n}
}
