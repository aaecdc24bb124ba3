# ECO 2 patch on release 2.0's netlist, in the spare cells' functions
#
# STATUS [2], unmapped access seen, is a new hclk register; ID [7:0] reads 0x02. Expressions are Python over
# bit vectors: P("port"), R("register") for a register's stored value, A(k) for haddr[k], AQ(k) for
# u_ahb.addr_q[k], Q for the new register, and the names defined above them.
#
#   use NAME = EXPR          a net of the release netlist that carries EXPR (fewest loads, nearest the spares)
#   pin NAME = INST PIN      the net now on a released pin
#   gate NAME FUNC Y=OUT IN=NET ...
#                            a new gate on a spare: INV, NAND2, NOR2, AOI22, OAI22 or XOR2. NAND2 may take an
#                            OAI22 and NOR2 an AOI22 with its inputs paired.
#   flop NAME CLOCK CHAIN D=NET QN=NET
#                            a spare scan flop on CLOCK, stitched into chain CHAIN in metal
#   cut NAME NET             the pin behind NAME moves to NET
#   expect NET = EXPR        the patched netlist must give NET this function

# reused nets
use a8 = A(10)
use a9 = A(11)
use na1 = ~A(3)
use na2 = ~A(4)
use na3 = ~A(5)
use z47 = ~A(6) & ~A(7) & ~A(8) & ~A(9)
use ntake = ~(P("hsel") & P("htrans[1]") & P("hready"))
use hr = P("hresetn")
use wstatus = R("u_ahb.write_q") & ~AQ(0) & ~AQ(1) & ~AQ(2) & AQ(3) & ~AQ(4) & ~AQ(5) & ~AQ(6) & ~AQ(7) & ~AQ(8) & ~AQ(9)
use hwd2 = P("hwdata[2]")
use hrtr = P("hresetn") & P("hsel") & P("htrans[1]") & P("hready") & ~P("hwrite")
use d8hi = ~A(4) & A(5) & ~A(6) & ~A(7) & ~A(8) & ~A(9)
use d8lo = ~A(2) & ~A(3) & ~A(10) & ~A(11)
use rdid = hrtr & ~A(2) & ~A(3) & ~A(4) & ~A(5) & ~A(6) & ~A(7) & ~A(8) & ~A(9) & ~A(10) & ~A(11)

# the read terms' D pins
pin old0 = u_ahb.hrdata[0]$_SDFFE_PP0P_ D
pin old1 = u_ahb.hrdata[1]$_SDFFE_PP0P_ D
pin old2 = u_ahb.hrdata[2]$_SDFFE_PP0P_ D

# unmapped access seen: D = hresetn & (take & haddr[11:2] > 9 | Q & ~(write_status & hwdata[2]))
gate n89 NOR2 Y=eco2_n89 A=a8 B=a9
gate hi NAND2 Y=eco2_hi A=z47 B=eco2_n89
gate mid AOI22 Y=eco2_mid A1=na3 A2=na3 B1=na2 B2=na1
gate keepset OAI22 Y=eco2_le9 A1=eco2_hi A2=eco2_mid B1=hr B2=hr
gate nclr NAND2 Y=eco2_nclr A=wstatus B=hwd2
gate clr NAND2 Y=eco2_clr A=eco2_nclr B=hr
gate next OAI22 Y=eco2_d A1=ntake A2=eco2_le9 B1=eco2_q B2=eco2_clr
flop unmapped_seen hclk 15 D=eco2_d QN=eco2_q

# STATUS [2] read term: hrdata[2] also takes D on a read of STATUS
gate ndec8 NAND2 Y=eco2_ndec8 A=d8hi B=d8lo
gate nrd NAND2 Y=eco2_nrd A=hrtr B=eco2_d
gate rd NOR2 Y=eco2_rd2 A=eco2_ndec8 B=eco2_nrd
gate hrdata2 XOR2 Y=eco2_hrdata2 A=old2 B=eco2_rd2
cut old2 eco2_hrdata2

# ID [1:0] from 01 to 10: on a read of ID bit 0 is 1 and bit 1 is 0, so both flip
gate hrdata0 XOR2 Y=eco2_hrdata0 A=old0 B=rdid
gate hrdata1 XOR2 Y=eco2_hrdata1 A=old1 B=rdid
cut old0 eco2_hrdata0
cut old1 eco2_hrdata1

# the new register and read terms
expect eco2_d = hr & ((~ntake & ~(z47 & ~A(10) & ~A(11) & ~(A(5) & (A(4) | A(3))))) | (Q & ~(wstatus & hwd2)))
expect eco2_hrdata2 = old2 | (hrtr & d8hi & d8lo & eco2_d)
expect eco2_hrdata0 = old0 & ~rdid
expect eco2_hrdata1 = old1 | rdid
