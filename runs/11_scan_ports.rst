Scan ports: buffers and a known scan output
===========================================

The first routed layout passed sign-off's slack and clock checks in all four
modes at both corners, and failed its electrical check on the scan ports::

  fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_en, scan_in[10], scan_in[12], scan_in[13], scan_in[14] and 9 more

The scan ports have no load when placement buffers the ports, so none got a
buffer, and repair left them so. The scan stitch now puts a buffer behind
scan_en and each scan_in, and one ahead of each scan_out that its tie cell
drove alone. Repair keeps them.

The four-state netlist simulation then showed 19 of the 24 scan outputs
unknown after reset in functional mode, since most chains end on a flop
without a reset. A gate on each scan output now holds it low while scan_en is
low, which is what the RTL drives. That gate opened a path from the scan_en
port to the scan output ports, which capture mode times with both port
budgets::

  fail output_setup/capture/slow_1p08V_125C: -0.15377 ns (at least 0), scan_en to scan_out[23]; 7 of 662 endpoints miss, by 0.3535 ns in all

The gate now takes test_mode, which is held constant in every mode that
sign-off times, so the path is gone and the outputs stay low in functional
mode. The same run had one repair buffer 8% over the 300 fF limit once
routed::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer16525/X 324.4 fF (at most 300)

Repair now keeps a fifth of each capacitance and slew limit in hand.

=====================================  ============  ===============  =================
Figure                                 First layout  Gate on scan_en  Gate on test_mode
=====================================  ============  ===============  =================
ports without a buffer                 14            7                0
scan outputs unknown after reset       19            0                0
capture setup, scan_en to scan_out     no path       -0.154 ns        no path
pins over the capacitance limit        0             1                0
=====================================  ============  ===============  =================

Two outputs stay unknown after reset, dma_rd_req_len and ctx_stop_key. Their
registers have no reset in the RTL, which the layout keeps as it is.
