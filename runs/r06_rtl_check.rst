r06: the rtl check's failure traced to the reading of one array
================================================================

Runs r03 and r05 failed the sign-off ``rtl`` check with the same list: 180
registers of the baseband sample path unmatched or different, and two
registers of the final netlist without a partner::

    FAIL  rtl          5 of 6 items passed, 1505 s
          fail registers: 180 of 10859 registers' next states differ from the RTL:
          u_carrier0.u_nco.align_valid[2], u_carrier0.u_nco.align_valid[1],
          u_carrier0.u_nco.phase[0], ... and 175 more
          note: 2 registers of the final netlist have no partner: scan_lockup_0,
          u_halfband2.valid_pipe[3]

The failing registers are the two carriers' NCO phases and align valids, the
search's capture counter, capture word, bank addresses and enables, stage
counters and state, and the pilot loop's phase and first sample stage. Every
one of them reads ``z_valid``, the second halfband's ``valid_pipe[3]``.

Where the mismatch first appears
--------------------------------

The check was run alone (``signoff run --only rtl``, each with its own
``--out``) from scratch configurations outside the repository whose ``def``
pointed at the stages of the r05 build, on the RTL of commit 5f6f95d.

================================  =======  ==========  ==================================
netlist                           verdict  registers   without a partner
                                           differing
================================  =======  ==========  ==================================
synthesized (floorplan DEF)       FAIL     185         ``u_halfband2.valid_pipe[3]``
scan flops swapped, not stitched  FAIL     184         ``u_halfband2.valid_pipe[3]``
scan chains stitched              FAIL     185         ``scan_lockup_0``, ``valid_pipe[3]``
final (r05), RTL recoded below    PASS     0           ``scan_lockup_0``
================================  =======  ==========  ==================================

The mismatch is there from the synthesized netlist on, before any scan cell
exists, so neither the scan stitching nor the layout causes it.

Cause
-----

The check reads the RTL with its own front end and names each register by
its output net. Its reading of the RTL was repeated outside the check with the
same script, and the written netlist was searched. In ``carrier_nco`` the
align valids were an ascending unpacked array::

    logic               align_valid [0:TABLE_LATENCY];
    assign align_valid[0] = z_valid;

The reading lays this array out as a three-bit vector with element 0 in the
top bit and names the bits by position. Bit 2 of ``align_valid`` is therefore
element 0, which is the continuous assignment of ``z_valid``. The output net
of the RTL's ``valid_pipe[3]`` register thus carries the names
``u_halfband2.valid_pipe[3]``, ``z_valid`` and
``u_carrier0.u_nco.align_valid[2]`` (and carrier 1's). Synthesis names the
registers by element, so the netlist's ``u_carrier0.u_nco.align_valid[2]``
is element 2, two cycles after ``z_valid``.

The answers to the questions that the failure raised:

- The check paired the RTL's ``valid_pipe[3]`` with the netlist's
  ``u_carrier0.u_nco.align_valid[2]``, the register that it names as
  different. The netlist's ``valid_pipe[3]`` was then left without a partner,
  and every register that reads ``z_valid`` compared against a signal two
  cycles late.
- ``scan_lockup_0`` sits in chain 9 between positions 140 and 141, where the
  chain passes from the ``clk_bb`` tree (``u_halfband2.odd_q[4][0]``) to the
  ``clk_core`` tree (``u_carrier1.u_fir.q_hold[3][15]``, whose SI it feeds
  through one hold buffer). Its nets are ``net3199`` (from two slew buffers
  after ``odd_q[4][0]``), ``scan_lockup_0_q`` and ``net7706``; none carries a
  register's name. It has no partner because the RTL has no latches, and it
  is still listed in the passing run. It captured no pairing: the failure is
  the same before stitching. Why the other latch, ``scan_lockup_1``, is not
  listed was not found; neither changes the verdict.
- The RTL has no second register with the clock, reset and next state of
  ``valid_pipe[3]``. The two carriers' ``align_valid``, ``product_valid`` and
  ``mixed_valid`` registers are equal to each other, and both the reading and
  synthesis merge them into one copy each. They play a part only through
  ``align_valid[0]`` being the assignment of ``z_valid``.

Fix
---

``align_valid`` is now a packed vector, ``logic [TABLE_LATENCY:0]``, so that
both readings name the same bit the same way. The logic is unchanged, and
synthesis gives the registers the same names as before. This is an RTL change
after freeze, made for this failure (commit 6b88f3d). The other unpacked
arrays of the RTL hold multi-bit elements, whose bits the reading names
differently from the netlist's element names, so no name falls on the wrong
register; they passed in the run below.

With the recoded RTL and the unchanged final netlist of r05, the check
passes::

    PASS  rtl          7 of 7 items passed, 826 s
          note: not a full proof: 979 of 33393 compare points rest on 20000
          random cycles (u_carrier0.u_fir.product[0][10], ... and 976 more)

The points left to random cycles are the FIR engines' multiplier products,
which the check does not prove. The check's reading names the elements of an
ascending unpacked array in the reverse order of synthesis, a weakness of the
check that the README lists. The RTL now avoids such arrays of single bits in
registers, the netlist was right throughout, and the row is removed from
``signoff/pending``. The closing run repeats the check on a netlist
synthesized from the recoded RTL.
