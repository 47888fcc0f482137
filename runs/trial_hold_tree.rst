Trial of a smaller hold margin and tree buffer
==============================================

In the closure build four regions reach 60 to 66% once the clock tree stage
has added its delay cells, although every region starts near 52%. Two
settings were tried to find where the fill comes from. Both trials started
from the placement of the release build (commit a73dd4d, detailed placement
database identical to the closure build's by checksum), ran the clock tree
and global routing stages again at ``NUM_CORES=8`` in a side clone, and were
judged at global route. Neither setting is in the flow, so the release
layout keeps a hold margin of 0.15 ns and a tree of ``sg13g2_buf_16``.

* Trial 1 set ``HOLD_SLACK_MARGIN`` to 0.08 ns, which covers the 0.049 ns
  that hold lost from global route to extraction in the closure build.
* Trial 2 kept that margin and also limited the tree builder to
  ``sg13g2_buf_8`` (``CTS_BUF_LIST``).

Results
-------

Region fill is from ``scripts/flow/check_floorplan.py`` on the global route
database. Delay cells are the ``sg13g2_dlygate4sd3_1`` that hold repair
inserts, and clock tree cells are the tree builder's buffers with those of
``flow/cts.tcl``, counted by name in the database. Setup is the flow's figure after its repair at global route, on
estimated parasitics.

==============================================  ===============  ===============  ===========================
Figure at global route                          Release build    Trial 1          Trial 2
==============================================  ===============  ===============  ===========================
hold margin, tree buffer                        0.15 ns, buf_16  0.08 ns, buf_16  0.08 ns, buf_8
endpoints under the hold margin after the tree  2,425            762              1,044
delay cells                                     2,276            630              868
clock tree cells (area, um2)                    2,541 (103,114)  2,541 (103,114)  2,580 (56,061)
placed cells after repair                       71,872           70,201           70,553
setup after repair (ns)                         +0.096           +0.101           +0.052 (3 under the margin)
routing overflow                                0                0                0
fill: west                                      63.4%            61.2%            59.2%
fill: equalizer                                 60.4%            59.8%            58.1%
fill: carrier                                   58.6%            58.1%            56.8%
fill: decoder                                   66.2%            63.4%            59.5%
fill: port                                      66.5%            64.1%            60.2%
fill: core, with SRAMs                          63.3%            62.2%            60.6%
==============================================  ===============  ===============  ===========================

The smaller margin removes about 1,650 of the 2,276 delay cells (in the
closure build 1,612 of them drove scan inputs), but takes only 0.6 to 3
points off each region. The clock tree of
``sg13g2_buf_16`` holds 103,000 um2, about 10% of the logic's area, and with
``sg13g2_buf_8`` it holds 56,000 um2. Only both changes together bring four
of the five regions under 60%.

Trial 2 is not ready for a build:

* Its tree clocks the SRAMs later against their data registers. Hold repair
  after the tree started at -0.578 ns on survivor bank data pins
  (u_survivor/u_bank2/u_macro/A_DIN[22]) and spent about 830 of its delay
  cells on SRAM address and data pins.
* ``flow/cts.tcl`` looks up each load of a net it splits by the name that
  the database gives, and names with escaped brackets are not found in
  timing (STA-0363). With the buf_8 tree this hit 52 loads on the AFE FIFO
  entry clocks, whose splits then moved no load. In the release build it
  hit one load (u_survivor/read_done[2]), which stayed on its gated root's
  net beside the two new buffers.
* Setup after repair at global route was 0.044 ns lower.

Clock slew, insertion delay and port-register spread were not measured for
either trial, and neither was routed in detail.
