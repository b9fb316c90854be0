First routed layout and sign-off
================================

The first run of the whole flow to GDS, from commit 69fd62e (RTL as of commit
d004855), and the first whole sign-off run in both modes.

The clock trees hang the SRAM clock pins on the register tree. The trees used
688 buffers on core_clk, 44 on ppi_clk and 7 on reg_clk, with 14 ps of skew
and 257 to 272 ps of latency on core_clk. Repair at both corners added about
5,500 hold buffers, 3,815 of them after the tree (mostly at the SRAM inputs),
198 in a pass with the shift constraints alone and 1,530 at global route.
Global route had no overflow against the real track capacity (366 gcell
edges over the adjusted capacity, mostly on M6, all with tracks to spare),
and the router left no violations.

The sign-off run failed two checks::

    FAIL  structure    5 of 6 items passed, 87 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": csr_addr[0], csr_addr[1]
    FAIL  slack        40 of 42 items passed, 425 s
            fail hold/func/FF: -0.001279 ns (at least 0), u_line_fill.write_data[39]$_DFF_P_/QN to
              u_line_banks.g_bank[6].u_bank.u_macro/wd_in[39]; 2 of 22890 endpoints miss, by 0.002102 ns in all
            fail hold/shift/FF: -0.001279 ns (at least 0), the same two endpoints
    PASS  ir           2 of 2 items passed, 1447 s
    figures: synth_cells=40476 die_area_um2=37063 core_area_um2=35322 cell_area_um2=7861.5 power_mw=94.721
             period_ns=1.111 setup_slack_ns=0.1231 hold_slack_ns=-0.001279
    SIGNOFF FAIL cocoara_dsi (not signed off): 26 passed; failed: structure, slack; open: mutants

The two low address bits are ignored by design, since registers are 32-bit
words at byte addresses, so they are listed under ``[[allow]]`` with that
reason. The hold misses were two write-data paths into bank 6 at the fast
corner, where the flow's own extraction had seen +0.9 ps. A scripted hold ECO
stage on the routed database (``flow/eco_hold.tcl``) now repairs every
endpoint under 5 ps in both modes, legalizes only the new cells and reroutes
the touched nets. On this layout it added 9 buffers and rerouted 21 nets with
no router violations. The outline was then fixed, and the whole flow and the
sign-off run were repeated from commit 6bf976e; the second run is in
`second_signoff.rst <second_signoff.rst>`_.

The static drop at the virus run's power was 2.08% on VDD and 1.92% on VSS
(14.5 and 13.4 mV at 0.7 V), against the locked 2.4%.
