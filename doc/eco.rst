Release 1.1: PEAK_BLOCKS as an ECO
===================================

Release 1.1 adds the register ``PEAK_BLOCKS`` (0x06) to the top's register node and sets the revision in ``ID`` bits 7:0 to 0x01 (doc/interface.rst). The change is made on the routed top of release 1.0 without rebuilding it. The partitions, the SRAMs, the pins, the outline, the placement of every cell of 1.0 and the clock tree stay as they are. Release 1.0's RTL, testbench, constraints and flow scripts are not edited, and ``make`` still rebuilds 1.0's databases from them.

Logic
-----

The register is five flip-flops in ``ldec_top_regs`` behind a clock gate of their own, ``u_peak_gate``, like the counters beside them. The gate opens on a write to 0x06 or when blocks in use exceed the stored value, and the flip-flops then take blocks in use. The write term is decoded from the register bridge's held command, as for the counters' clears, so the enable starts at ``clk`` registers and no new crossing arises. The gate's test enable is ``scan_en``, as on the node's other gates, so it is open in scan shift. Blocks in use comes from the same registers that ``STATUS`` reads, so the peak follows ``STATUS`` one cycle late. The read multiplexer gains the case 0x06, and its hit decode gains the address, so the register bridge's response registers ``response_data`` bits 4:0 and ``response_status`` bit 1 get new input cones. Every other register keeps its function.

The RTL and testbench changes are the patches eco/rtl.patch and eco/tb.patch, which ``make`` applies to a copy of 1.0's sources under build/eco1/tree. The copy is synthesised with 1.0's own script.

Patch
-----

No tool computes the functional patch, and resynthesis restructures logic well away from the change (2,148 registers of the copy have input cones of another structure than in 1.0, with the same function). The patch is therefore taken by register name from eco/targets.txt, which lists the registers above. eco/cones.py gives every net of both netlists a structural signature and copies the input cones of the listed registers from the new netlist down to the first net whose signature 1.0's netlist has. There the copy joins the driver that 1.0's netlist gives for that net, a register or gate that the routed database keeps by name. eco/patch.tcl then applies the patch to 1.0's routed database:

1. The new cells are created and connected, and the listed registers' inputs move to their new cones. The clock gate counts as a register, so its enable and test enable cones are copied like a flip-flop's data cone. The gates of the old cones that then drive nothing are removed.
2. Each new cell is placed amid the cells that it connects to, and each input joins the nearest copy of its signal behind the buffers of 1.0's repair. Only the new cells are legalised, with every start cell locked.
3. The new flip-flops join the shortest scan chains of ``clk`` (0 to 3), between the two chain flip-flops that they lengthen least and never behind a synchroniser's first stage. Chain 4 shifts on ``ring_clk`` and takes none of them. The ``clk`` chains stay within two flip-flops of each other.
4. The new clock gate is clocked from a leaf of the register node's branch with fewer than eight loads, since the tree is built to the kit's fanout of eight and splitting a full leaf would move start sinks to another leaf.
5. Only the nets whose pins changed lose their wires. They are routed again incrementally, antenna faults are repaired, and fill is placed again.

Every start cell is then kept from change (dont_touch), and 1.0's repair stage runs on the extracted wires in up to four rounds, so that repair adds buffers rather than resizing or moving a start cell. The resizer cannot place a buffer in front of a load that is kept, so the nets of 1.0 that the patch left alone are kept as well, and repair works on the patch's own nets. It repairs hold in modes ``func`` and ``shift`` at both corners, as for 1.0, and its hold buffers count against the 10% limit together with 1.0's. The final database and the GDS are written as for 1.0.

The leaf that clocks the new gate is rerouted with its new pin, so its sinks' arrivals move slightly, and the five flip-flops sit one gate below it. ``make measure-clocks`` on the ECO's database gives the flat insertion and skew of the core domain with them, against 5.1 ns and 0.8 ns.

Sign-off
--------

signoff/ldec_top_eco1.toml signs the ECO off under the name ``ldec_top-eco1``, with the locked limits of the top unchanged. Equivalence runs against the copy's synthesis. Its ``[frozen]`` table starts from 1.0's routed top and keeps the ports, pins, pin order, outline, placement and clock tree. Its exceptions name the gates that the patch removes and the clock gate that it adds, and its goals bound the cells added, removed, resized and moved and the nets rerouted. ``make signoff`` builds 1.0, signs off ``ldec_group``, ``ldec_top`` and the ECO, and runs the scan flush, the measurements and the hand-off views on the ECO's database.
