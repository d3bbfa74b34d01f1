Runs
====

Each row is a run of the flow or of the sign-off command that decided
something. Slack is at SS for setup and at FF for hold, with estimated wires
up to placement and extracted parasitics after routing. The records beside
this table give the cause and the fix of each.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS ps
     - Setup TNS ps
     - Hold WNS ps
     - Overflow
     - Router DRC
     - Cell area um2
   * - 001 synthesis, W = 80
     - jrx_lane
     - synthesis
     - estimate only
     -
     -
     -
     -
     - 911.4
   * - 001 synthesis, W = 80
     - jrx_top
     - synthesis
     - estimate only
     -
     -
     -
     -
     - 907.8 + 917.3 SRAMs
   * - 002 placement
     - jrx_lane
     - placement
     - +283.7
     - 0
     - not repaired
     -
     -
     - 1,049.1
   * - 002 placement
     - jrx_top
     - placement
     - -34.2 (core_clk)
     - -34.2
     - not repaired
     -
     -
     - 1,307.3
   * - 003 first route
     - jrx_lane
     - GDS
     - +254.0
     - 0
     - +7.7
     - 0
     - 0
     - 1,144.0
   * - 003 first route
     - jrx_top
     - GDS
     - -0.5 (core_clk)
     - -0.5
     - +11.2
     - 0
     - 3,164
     - 1,355.5
   * - 004 sign-off
     - jrx_lane
     - SIGNOFF FAIL, 17 passed
     - +270.3
     - 0
     - +7.4
     -
     - 0
     - 1,144.0
   * - 005 second route
     - jrx_lane
     - GDS
     - +220.6
     - 0
     - +14.1
     - 0
     - 0
     - 1,157.8
   * - 005 second route
     - jrx_top
     - GDS
     - +4.4 (core_clk)
     - 0
     - +10.0
     - 0
     - 0
     - 1,366.2
   * - 006 sign-off
     - jrx_lane
     - SIGNOFF FAIL, 25 passed
     - +241.3
     - 0
     - +13.8
     -
     - 0
     - 1,157.8
   * - 007 sign-off
     - jrx_top
     - SIGNOFF FAIL, 28 passed
     - +16.9
     - 0
     - +10.4
     -
     - 0
     - 1,366.2
   * - 008 sign-off
     - jrx_top
     - SIGNOFF PASS, 29 passed
     - +16.9
     - 0
     - +10.4
     -
     - 0
     - 1,366.2
