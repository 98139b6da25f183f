..
   ===========================================================================
   r01_trial_synthesis.rst     trial synthesis and the tracker size
   ===========================================================================

=====================================
R01 Trial synthesis and tracker size
=====================================

The complete RTL was synthesized with the project's flow (``make synth``,
ASAP7 LVT with SLVT allowed, slow corner, ``-noabc``, DFFHQx4 barred) at
both ends of the allowed range of TRACKER_ENTRIES. The commit is the one
that set TRACKER_ENTRIES to 32. A Yosys generic synthesis of the same RTL
(two-input gates, no library) was run alongside to see where the cells go.

The table gives the synthesized counts. Cell counts include the twelve
macros.

================  ==========  ==========  ============  ============
TRACKER_ENTRIES   ASAP7       flops       cell area     generic
                  cells                   (um2)         gates
================  ==========  ==========  ============  ============
48                69,978      11,610      9,126         60,778
32                57,827      9,825       7,389         47,294
================  ==========  ==========  ============  ============

The plan expected about 39,000 synthesized cells at 48 entries and about
12,500 more added by hold, port and tree buffers in placement. The
synthesized count at 48 is already 80% above that, because the flop
count is about 11,600 rather than the plan's implied 6,000. The data
coherent link (four 272-bit receive slots), the memory port's output and
hold slots and the AXI port's skid registers hold 4,000 flops between
them, and the tracker holds 4,150 at 48 entries.

TRACKER_ENTRIES was set to 32, the value that comes nearest 50,000
placed cells. The placed count is still expected near 65,000, so the
size target stays open in the pending list with this run as its figure.
The logic was not cut to reach it. At 32 entries, 31 carry requests, so
the shared-write goal becomes 240 / 31 = 7.7 cycles a line.

Not checked in this run: timing (the placement run gives it) and the
generic counts per unit (they come from separate runs of the unit alone,
made while the RTL was written, and are not repeated here).
