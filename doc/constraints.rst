Constraints reference
=====================

xhci_ccm is timed in four modes, each from its own SDC in constraints/, and
the layout flow reads a fifth SDC that holds the functional and the test
clocks together. Sign-off reads each mode in its own session on the flat
layout, so the constraints name ports and leaf cell pins only. Every port
budget counts from the mean clock arrival at the registers of its clock, which
the procedure at_mean_arrival of the sign-off tools gives once the tree is
built.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - xhci_ccm_func.sdc
     - functional mode
   * - xhci_ccm_mbist.sdc
     - memory BIST, which reads the functional constraints
   * - xhci_ccm_shift.sdc
     - staggered scan shift
   * - xhci_ccm_capture.sdc
     - scan capture
   * - xhci_ccm_flow.sdc
     - synthesis and layout, with test_mode and scan_en free
   * - clocks_func.tcl
     - core_clk, reg_clk and the crossing between them
   * - clocks_test.tcl
     - test_clk
   * - clocks_shift.tcl
     - shift_clk0 to 2 on the group gate outputs
   * - environment.tcl
     - drivers, loads and on-chip variation
   * - ports.tcl
     - port budgets by interface, against the clocks that each mode names
   * - resets.tcl
     - reset pins

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 26 12 18 28

   * - Clock
     - Source
     - Period
     - Uncertainty, setup and hold
     - Modes
   * - core_clk
     - port
     - 8.0 ns
     - 240 ps, 50 ps
     - func, mbist, layout flow
   * - reg_clk
     - port
     - 10.0 ns
     - 300 ps, 50 ps
     - func, mbist, layout flow
   * - test_clk
     - port
     - 10.0 ns
     - 300 ps, 50 ps
     - every mode and the layout flow
   * - shift_clk0
     - u_test/u_group_gate_0/u_cell/GCLK and u_test/u_reg_gate/u_cell/GCLK
     - 30.0 ns, test clock edges 1, 2 and 7
     - 300 ps, 50 ps
     - shift
   * - shift_clk1
     - u_test/u_group_gate_1/u_cell/GCLK
     - 30.0 ns, edges 3, 4 and 9
     - 300 ps, 50 ps
     - shift
   * - shift_clk2
     - u_test/u_group_gate_2/u_cell/GCLK
     - 30.0 ns, edges 5, 6 and 11
     - 300 ps, 50 ps
     - shift

Periods and uncertainties are the specification's. Clocks are propagated
through the built tree, and no latency is set in the constraints. The early
memory clock comes from the tree alone. In functional mode test_clk clocks
only the shift ring, whose state leaves on scan_phase.

Cell and net delays are derated by 5%, early and late. Every input is driven
by sg13g2_buf_2 and every clock pin by sg13g2_buf_8. Outputs load 10 fF on the
DMA, context and event ports and 25 fF elsewhere.

Mode pins
---------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - test_mode
     - scan_en
     - Effect
   * - func, mbist
     - 0
     - 0
     - core_clk and reg_clk reach the roots, the reset synchronizers are in
       use, all group gates are open and the scan flops take D.
   * - shift
     - 1
     - 1
     - test_clk reaches both roots, the reset bypass is open, the shift ring
       drives the group gates and the scan flops take SCD.
   * - capture
     - 1
     - timed
     - test_clk reaches every register on one edge, and scan_en is an input
       with the scan budget.
   * - layout flow
     - free
     - free
     - every path of every mode is seen together.

With test_mode high, each SRAM wrapper holds A_MEN and A_BIST_MEN low. The
macros' setup and hold checks on address, data, mask and enables are
conditional on those pins in the kit's Liberty, so shift and capture time no
path into an SRAM. Memory BIST runs on the functional clocks and pins, and the
BIST port checks depend on A_BIST_MEN alone, so mbist reads the functional
constraints unchanged.

Shift
-----

The ring lets one group gate pass each test clock edge, group 0 first, so
group g is clocked on edge g of every three. Each group's registers take a
generated clock of 30 ns, offset by one test clock period per group. The
register gate follows group 0's enable, so the register-domain flops share
shift_clk0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - Setup window
     - Hold margin
   * - within one group
     - 30 ns
     - none, same edge
   * - to the next group (0 to 1, 1 to 2, 2 to 0)
     - 10 ns
     - 20 ns
   * - to the previous group (1 to 0, 2 to 1, 0 to 2)
     - 20 ns
     - 10 ns
   * - shift ring to a group gate enable
     - 10 ns
     - none, same edge
   * - SRAM read data to a group register
     - 10 ns
     - none, same edge

A chain step between neighbours in different groups therefore holds by at
least 10 ns, and only steps within a group need hold repair. The layout flow
times those as capture does, with every group on one edge, which is never
looser. The functional D inputs stay timed in shift, as the scan flop's checks
on D are unconditional. Each scan port is timed against its group's shift
clock, and scan_phase against test_clk.

Capture
-------

test_clk reaches every register at once, and scan_en is timed as an input.
scan_en reaches every register, the shift ring included through its reload,
so in capture every register is a port register. The test clock tree must
bring all of them, the ring flops on the test_clk pin too, within 300 ps of
test_clk's mean arrival at both corners.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 14 14 12 10

   * - Interface
     - Ports
     - Budget
     - func, mbist
     - shift
     - capture
     - layout flow
   * - DMA
     - dma\_\*
     - 3.2 ns
     - core_clk
     - shift_clk0
     - test_clk
     - core_clk and test_clk
   * - context
     - ctx\_\*
     - 3.6 ns
     - core_clk
     - shift_clk2
     - test_clk
     - core_clk and test_clk
   * - event
     - evt\_\*
     - 3.2 ns
     - core_clk
     - shift_clk0
     - test_clk
     - core_clk and test_clk
   * - register
     - reg_req, reg_ack, reg_write, reg_addr, reg_wdata, reg_rdata
     - 4.5 ns
     - reg_clk
     - shift_clk0
     - test_clk
     - reg_clk and test_clk
   * - scan chain 0 input
     - scan_in[0]
     - 4.0 ns
     - reg_clk
     - shift_clk0
     - test_clk
     - test_clk and reg_clk
   * - scan chains 0 to 7
     - scan_in[7:1], scan_out[7:0]
     - 4.0 ns
     - core_clk
     - shift_clk0
     - test_clk
     - test_clk and core_clk
   * - scan chains 8 to 15
     - scan_in[15:8], scan_out[15:8]
     - 4.0 ns
     - core_clk
     - shift_clk1
     - test_clk
     - test_clk and core_clk
   * - scan chains 16 to 23
     - scan_in[23:16], scan_out[23:16]
     - 4.0 ns
     - core_clk
     - shift_clk2
     - test_clk
     - test_clk and core_clk
   * - scan enable
     - scan_en
     - 4.0 ns
     - core_clk, held 0
     - test_clk, held 1
     - test_clk
     - test_clk
   * - scan phase
     - scan_phase[2:0]
     - 4.0 ns
     - test_clk
     - test_clk
     - test_clk
     - test_clk

The budget is the maximum input and output delay, and the minimum of both is
0 ns, from the specification's limits. In shift, each functional port follows
the group of the unit behind it. Chain 0 starts with the register-domain
segment and its lockup latch, so scan_in[0] is timed against reg_clk in
functional mode, and every scan port meets registers of its own clock.

Asynchronous inputs and crossings
---------------------------------

reg_clk and core_clk are asynchronous. The register port raises a request
level and holds its access (write flag, address and data) until the core's
acknowledge returns, and the core holds its read data until the request drops.
Each level crosses through a two-stage synchronizer. Both directions are
bounded to one core period with set_max_delay -ignore_clock_latency, and hold
between the two clocks is not checked. The held access and its request leave
on the same register clock edge, and the core captures the access no earlier
than its second edge after the synchronizer's first stage has seen the
request, which is at least 16 ns later. The read data and the acknowledge
leave on the same core edge, and the register side takes the data at least
20 ns later. The bound of 8 ns keeps the held data ahead of its qualifier in
both directions with one destination period to spare.

core_rst_n and reg_rst_n assert asynchronously and are released through the
reset synchronizers. They have no input delay, a bound of 8 ns and no removal
check at the pin. In test mode the bypass takes them to every register
directly, and the tester changes them only while the clocks are stopped. The
shift ring is reset from core_rst_n without a synchronizer, since it reloads
its reset value whenever scan_en is low.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 30 14 30 26

   * - Exception
     - Modes
     - Reason
     - Covered by
   * - set_max_delay 8.0 -ignore_clock_latency, reg_clk to core_clk and back
     - func, mbist, layout flow
     - asynchronous clocks, held data behind two-stage synchronizers
     - the crossing check (synchronizer and qualified schemes) and the
       held-data properties below
   * - set_false_path -hold, reg_clk to core_clk and back
     - func, mbist, layout flow
     - no hold edge between asynchronous clocks
     - as above
   * - set_max_delay 8.0 -ignore_clock_latency and set_false_path -hold
       from core_rst_n and reg_rst_n
     - all
     - asynchronous assertion, synchronized release
     - the crossing check (reset scheme) in func and mbist
   * - set_case_analysis on test_mode and scan_en
     - func, mbist, shift; test_mode in capture
     - the mode's pin settings
     - the mode table above
   * - generated clocks shift_clk0 to 2 on the group gate outputs
     - shift
     - one group per test clock edge, in ring order
     - the ring properties below and the shift simulation of every chain
   * - set_clock_groups -logically_exclusive between core_clk and reg_clk
       and test_clk
     - layout flow
     - the clocks share the trees behind the clock muxes and never run
       together
     - test_mode changes only while the clocks are stopped
   * - set_max_delay 8.0 -ignore_clock_latency and set_false_path -hold
       from test_mode
     - layout flow
     - static pin, bounded for the reset bypass and the SRAM enables
     - as above

No multicycle path and no false path within one clock is used. The crossing
bounds and the shift clocks rest on the following properties, which hold
while the domain's reset is released:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Clock
     - Property
   * - reg_clk
     - ``request |=> $stable({held_write, held_addr, held_wdata})`` in u_regs
   * - core_clk
     - ``acknowledge |=> $stable(read_data)`` in u_regs
   * - test_clk
     - ``shift_ring_known |-> $onehot(shift_ring)`` in u_test, where
       shift_ring_known rises with core_rst_n low or an edge with scan_en low
       and the ring holds its power-up value until then; the shift
       simulation checks scan_phase in the same way
   * - test_clk
     - ``!scan_en |=> shift_ring == 3'b001`` in u_test
   * - test_clk
     - ``scan_en |=> shift_ring == {$past(shift_ring[1:0]), $past(shift_ring[2])}``
       in u_test

Timing budgets
--------------

The budgets below are at the slow corner, with the specification's
uncertainty and the kit's Liberty. The clock tree brings the memory clock 0.8
to 1.0 ns ahead of the mean register arrival, and the SRAM figures are those
of the 512x64 macro, the slowest of the four.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Budget
     - Derivation
     - Result
   * - SRAM read data into the lane register
     - 8.00 period + 0.80 least memory clock advance - 0.24 uncertainty - 6.42
       read data - 0.32 late derate on it - 0.36 lane register setup
     - 1.46 ns of wire (0.66 ns without the advance)
   * - grant logic into MEN and WEN
     - 8.00 period - 1.00 largest advance - 0.24 uncertainty - 0.85 setup
       - 0.45 clock-to-output of the launching flop - 0.40 OCV on the
       separate register and memory trees
     - about 5.1 ns from the launching flop's output to the SRAM pin
   * - SRAM input hold
     - 1.05 hold + 0.05 uncertainty - 0.80 least advance
     - 0.30 ns for clock-to-output and wire
   * - DMA and event inputs and outputs
     - 8.00 period - 3.20 budget - 0.24 uncertainty
     - 4.56 ns inside the block
   * - context inputs and outputs
     - 8.00 - 3.60 - 0.24
     - 4.16 ns
   * - register port inputs and outputs
     - 10.00 - 4.50 - 0.30
     - 5.20 ns
   * - scan ports in capture
     - 10.00 - 4.00 - 0.30
     - 5.70 ns
   * - scan ports in shift
     - 30.00 - 4.00 - 0.30
     - 25.70 ns
   * - register port crossing
     - bound 8.00 against at least 16 ns (core) and 20 ns (register) before
       the held data is sampled
     - 8 ns to spare
   * - port registers
     - 300 ps of the mean arrival, wider than 2% of 8 ns
     - 300 ps

The port budgets leave the rest of the period inside the block, including the
register's own setup or clock-to-output, because they count from the mean
clock arrival rather than from the pin.
