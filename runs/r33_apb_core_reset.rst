..
   ===========================================================================
   r33_apb_core_reset.rst       APB accesses during a core reset, repaired
   ===========================================================================

=============================================
R33 APB accesses during a core reset repaired
=============================================

On the RTL of release 1.5 (commit 4fd44ab) two APB accesses waited for
the core's release during a core reset. A core reset can be held for any
length, and the master that releases ``rst_n`` may be the one whose
access waits, so each was a hang of the APB bus. The repair is commit
2742a92, and its layout is run R33 (``runs/r33_release_run.rst``).

1 The two waits
===============

After an APB reset the register block answered nothing until a status
handshake had reloaded it from the core's copy (``loaded``). The core's
side answers no handshake while its own reset is asserted, so an APB
reset during a core reset held every access until the core's release and
one handshake after it.

A configuration write completed only with the configuration handshake
idle, because the written register was itself the word that the core
samples. The first write in a core reset started a transfer, which the
core cannot acknowledge before its release, so every further write to
CTRL, RX_CREDITS or ECC_INJECT waited for that release.

2 Repair
========

- The APB side sees the core's reset through its own synchronizer
  (``core_rst_n_apb``). With the registers not loaded and the core in
  reset, the core holds no copy, so the block sets ``loaded`` at once,
  keeps the configuration at its reset values and loads zero into the
  copies of the counters, the logs and POISON (``reload_reset``).
- CTRL, RX_CREDITS and the ECC_INJECT fields are registers of their own,
  copied into the transfer word only when a transfer starts. A write
  therefore never changes a word that the core may be sampling, which
  keeps release 1.5's repair of the capture race, and during a core
  reset a configuration write completes without waiting for the
  transfer in flight. A later transfer carries the values written last,
  and the core holds them before its ports open, since the opening comes
  at least 1,280 cycles after the release.

Outside a core reset a configuration write still waits for one
handshake in flight, as interface, section 5 states.

A first version also started no transfer while the core was in reset.
It failed ``apb_reset_at_fetch`` ("CTRL reads 00000003 after an APB reset
between the core's first clk edges after its reset, expected 00000001"),
because a word written during the core reset then was no longer in
flight for the core to take within its release, which is the outcome
that specification, section 4.3 gives. That gate was dropped.

3 Tests
=======

Both tests were written from the documents and run with ``signoff run
--only design,bench`` on a clone of 4fd44ab with the tests applied, and
on the repaired RTL. Every access of the tests must end within 11
``pclk`` cycles, the longest access of the register map (an RC read).

=================================  ==========  ==============================  ==========
test                               run         4fd44ab                         2742a92
=================================  ==========  ==============================  ==========
apb_reset_during_core_reset        apb_reset   FAIL (3)                        PASS
config_writes_during_core_reset    core_reset  FAIL (3)                        PASS
=================================  ==========  ==============================  ==========

Lines of the apb_reset run on 4fd44ab::

  BENCH FAIL cycle 1554: CTRL read in the core reset: apb_pready still low 11 pclk cycles into the access with rst_n still low, so the access waits for the core's release
  BENCH FAIL cycle 3144: CTRL read in the core reset: apb_pready low for 1675 clk cycles, 198 pclk cycles in all, until 36 clk cycles after rst_n rose, expected at most 11 pclk cycles

Lines of the core_reset run on 4fd44ab::

  BENCH FAIL cycle 1537: RX_CREDITS write of 00070303 in the core reset: apb_pready still low 11 pclk cycles into the access with rst_n still low, so the access waits for the core's release
  BENCH FAIL cycle 3161: RX_CREDITS write of 00070303 in the core reset: apb_pready low for 1709 clk cycles, 202 pclk cycles in all, until 53 clk cycles after rst_n rose, expected at most 11 pclk cycles

On the repaired RTL every access of both tests took 3 ``pclk`` cycles
(one wait state), and the read of CTRL in the first cycle after the APB
reset took 4, all with ``rst_n`` still low. The agent opened with 3, 7
and 3 credits after the writes. On 4fd44ab the credit check did not fail,
because the write that waited still reached the core before the opening.
The core_reset run simulates in 0.57 s and the apb_reset run in 0.33 s.

``make test`` on 2742a92 (3 threads) passed lock, design, bench (16 of
16), coverage and mutants. The mutant check listed two survivors in the
control draw, both ``config_held`` inverted in the APB reset of the
transfer word (its RX_CREDITS and ECC_INJECT way fields). Before the
repair the test ``apb_reset_inside_core_reset`` caught that mutant
through the read-back of the same registers, which are now separate
from the transfer word.

A third test, ``apb_reset_in_core_release`` (apb_reset run), takes the
case of specification, section 4.3: a 51 ns core reset alone with a
write of RX_CREDITS = 0x00010101 in it, and ``presetn`` asserted 1.0 ns
after ``rst_n`` rises for 51 ns, with ECC_INJECT holding way 5 and bit 9
from before. The core takes the word in flight within its release, so
after the opening RX_CREDITS reads 0x00010101, ECC_INJECT 0x524 and CTRL
its reset value, and the agent returns 1, 1 and 1 credits. It passes on
2742a92 and catches both survivors: the way mutant with "ECC_INJECT
reads 00000024 ... expected ... 00000524", the RX_CREDITS mutant with
"coh_rsp rx credits 2 exceed the 1 configured". The mutant check on a
clone with the test then caught 30 of 30 and 20 of 20 in the control
draw, with no survivor. The test relies on the scoreboard's epoch rule,
and since the epoch was already 0 before it, it cannot tell a design
that keeps the epoch from one that clears it.

Seeds other than the sign-off's were tried once on that clone: the
apb_reset run passes with ``+seed=2`` to ``11``. The bench binary of
``make test`` on 0cea74f was then run by hand. Its runs give the same
output with and without ``+verilator+rand+reset+0``, so the RTL runs
start with every register at zero, and the workload run passes with
``+verilator+seed+5``, ``7`` and ``9`` as with ``1``. With random
initialization (``+verilator+rand+reset+2``, or ``+1`` for all ones) the
workload and ecc runs tried stop at 1 ns, because assertions in
conflict_tracker (line 1694) and directory_pipeline (line 580), gated
by the synchronized core reset, fire on random state before the first
reset has taken effect. The specification's section 14 stated random
initialization for every run and now states what the runs do; the
assertions are listed as a known weakness of the bench.
