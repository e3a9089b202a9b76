Release 1.6: STATUS.DROPPED in metal alone
==========================================

Release 1.6 adds ``STATUS`` bit 3, ``DROPPED``, to release 1.5's routed
database on its spare cells, with no cell added, removed, moved or resized.
``rtl/`` and ``tb/`` stay as the lock holds them; the RTL and testbench change
are ``eco/rtl.patch`` and ``eco/tb.patch``, which make applies to copies in
``build/eco/src``. The change is built by ``eco/eco.mk`` on the final database
of the rebuilt base, whose DEF checksum is recorded in ``eco/base_def.sha256``
(release run 25's, d02c3330...). This record gives the three attempts of the
edit and the first release run of the change, run 26; run record 31 gives the
release run, run 27.

The patch
---------

``eco/dropped.tcl`` finds the nets that the change joins by query on the
database, not by name from a netlist: the access decision of the register file
(the one gate, besides the acknowledge's next state, that reads the
acknowledge, ``core_ready`` and the synchronized request), its inverted net,
the bridge's register index and write flag, the input buffer's two
``drops_counted`` registers, the core reset at the acknowledge's reset pin, and
the inverted read value's bit 3 at the input of the o21ai gate in front of the
response register ``register_read_data[3]``. It stops the stage if any query
finds other than one such gate. The logic of ``eco/rtl.patch`` is written as
13 gates and a flop on the spare masters alone, and the equivalence chain
decides that it equals the patched RTL:

- a performed ``STATUS`` read: ``nor2`` (access and not write), ``nand2``
  (index bit 1), two ``nor2`` and a ``nand2`` (index bits 4, 3, 2 and 0 low),
  ``nor2`` (the read decoded);
- the read value: ``inv`` of the flag and a ``mux2`` that selects it in place
  of the inverted read value's bit 3 on a ``STATUS`` read, into the o21ai
  gate's input A2;
- the flag: ``nor2`` (no drop in the cycle), two ``buf_2`` across the SRAM
  gap, ``o21ai`` (flag kept unless a ``STATUS`` read), ``nand2`` (next flag)
  and the spare ``sdfrtp_1`` on ``clk_core`` with its reset on the core reset.

``flow/eco_spares.tcl`` maps each cell onto the nearest free spare of its
master by the spare map's clusters, breaks the tie of each input that it uses,
joins the new nets and moves the one load, and writes the nets to route again
(``changes.txt``), the spares used with the distance from each input to the
nearest pin of the net that it joins (``spares_used.txt``) and the two changed
endpoints.

Attempts
--------

All three ran on the working build, on the base restored from release run
25's build (its final DEF's checksum d02c3330...), before commit 90c520a.

1. The mux on the response register's data net itself, after the o21ai gate,
   with each cell on the nearest spare and no buffer. The flow's final timing
   listed new slew violations on the changed nets: the o21ai spare driving
   200 um (1.13 ns), the ``nor2`` of the drops driving 429 um across the SRAM
   gap, and the weak o21ai_0 capture gate, whose output now ran to the mux,
   at 0.81 ns. The cause was long wires on weak outputs, not the logic.
2. The mux moved in front of the capture gate, at its input A2 from the
   strong driver of the inverted read value (``antnet33285``, from a buf_8),
   so that the weak o21ai_0 keeps its short output, and one spare buffer
   across the SRAM gap. One violation stayed: the o21ai_1 of the flag kept
   drove a nand2 200 um away (1.15 ns), since the two cells had gone to the
   nearest clusters of the patch's middle while the flop sat in another.
3. Attempt 2 with the flag's o21ai and nand2 taken from the flop's own
   cluster (``spare_00``, the ``beside`` placement of the patch) and two
   buffers across the gap. No new violation; setup at ss +0.494 ns and hold
   at ff +0.100 ns on the flow's extraction, as the base, and +4.211 and
   +0.291 ns at the response register's bit 3. This is the release's edit.

A trial sign-off of attempt 3 under ``signoff/demod_slice_eco.toml`` passed
every check but ``frozen``, whose item ``layer/li1`` counted 27 changes, each
a new L1M1_PR contact from li1 to met1 (see The li1 reading below).

Run 26
------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
commit 4d2655c, with an empty home folder and the lock beside it, on a
replaced machine whose build folder started empty. It rebuilt the base, whose
final DEF had the recorded checksum (``make eco-base-check``), and signed it
off: ``SIGNOFF PASS demod_slice: 29 passed``, project checks exit 0. It then
built the change and signed it off:

    SIGNOFF FAIL demod_slice_eco (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record
    make signoff: demod_slice_eco: build exit 0, sign-off command exit 1, project checks exit 0

Every project check on the changed layout passed, the mask check among them.
The only failure was the frozen check's ``layer/li1``, as in the trial. The
run took 1 h 45 min.

The li1 reading
---------------

The frozen check lists ``layer/li1: 27 changes``, the first five
``_008017_ (L1M1_PR new at 1352.63 185.81)``, ``antnet33285 (L1M1_PR new at
1437.36 201.79)``, ``dropped_index_high_zero``, ``dropped_index_low_zero`` and
``dropped_index_other_n``, each a new L1M1_PR. L1M1_PR is the contact from li1
to met1; it holds an mcon cut with its li1 and met1 enclosures. The check
counts a contact as a change on each layer that it touches, so every new
connection to a cell pin on li1 is an li1 change to it. Every spare output
that the change uses had no contact in the base (its output was free), so any
change on spares fails this reading, whatever the router does. The change's
limit names the contact above li1 among the layers that a change re-draws and
li1 among those that stay. The mask check of run 26 compared the two GDS
files layer by layer and found li1 (67/20, 67/16, 67/5) and every layer below
mcon identical, so the contacts' li1 enclosures lie inside the cells' own li1.
``signoff/pending`` holds the item as a ``tool:`` row from commit 6ad43b3,
with the mask check standing in; the verdict of the changed layout is then
SIGNOFF OPEN, not PASS.

Route of the changed nets
-------------------------

The route stage reads the edited DEF in a scratch session, holds the 69,938
other nets as special wires of their own shapes, with 6,271 clock wire pieces
under a wide rule held wider by that rule's extra spacing on each side, and
routes the 32 changed nets. The router's report of that session lists 971
markers (869 metal spacing, 102 minimum width), every one among the held
wires (clock wires widened against their neighbours); none names one of the
32 nets. The finish stage splices the routed nets' wiring into the edited
DEF and runs the router's check on the whole layout, which found 0
violations, and the sign-off's DRC found no marker. The route stage itself
does not fail on a marker on a routed net; it leaves that to the finish
stage's check of the whole layout.
