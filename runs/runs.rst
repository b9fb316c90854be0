Runs
====

Each row is one run of the flow that decided something. Times are at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and the setup
uncertainty, and hold is the worst of all modes and corners. Placement timing
uses ideal clocks and estimated wires, so it has no hold figure. Figures of
routed runs are sign-off's. The records beside this table give the causes and
fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `Trial at 16 slots <trial_slots16.rst>`_
     - cfeb217
     - detailed placement
     - 0 (+61.5 worst)
     - 0
     - not timed
     - not routed
     - not routed
     - 56,474
     - 8,911
   * - `Trial at 8 slots <trial_slots8.rst>`_
     - f02373a
     - detailed placement
     - 0 (+75.3 worst)
     - 0
     - not timed
     - not routed
     - not routed
     - 43,288
     - 7,298
   * - `First routed layout <first_route.rst>`_
     - 69fd62e
     - GDS and whole sign-off
     - 0 (+123.1 worst)
     - 0
     - -1.3 (2 endpoints)
     - 0
     - 0
     - about 50,000
     - 7,862
   * - `Second sign-off run <second_signoff.rst>`_
     - 6bf976e
     - GDS and whole sign-off, after the hold ECO
     - 0 (+123.1 worst)
     - 0
     - +0.9
     - 0
     - 0
     - 50,031
     - 7,862
