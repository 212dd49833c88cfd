Hand-off of runs P5 and T5
==========================

``make handoff`` and ``make check_handoff`` ran at commit c3dc1e5 on the routed build of runs P5 (partition) and T5
(top), with ``build/`` linked to that build and two threads. Before the run, ``make -n handoff`` listed only copies,
the netlist and constraint sessions, the budgets and the manifest, and no flow stage. The build's own folders were
left as they were, so the flat timing summary was written from its corner reports into a folder outside the build
(``FLAT_SUMMARY``) and copied from there.

Result
------

============================= ========= ===========================================================
Step                           Time      Result
============================= ========= ===========================================================
``make handoff``               5 min 31  23 views, 6 logs and the manifest (216 MB), tree clean
``make check_handoff``         29 s      PASS, 112 checks
Same check, one LEF pin        31 s      FAIL, 2 of 112 checks
renamed
============================= ========= ===========================================================

Lines from the check of the clean views::

  ok   LEF size 65.016 x 159.300 um, GDS top cell box 65.0160 x 159.3000 um
  ok   pins: 915 in GDS labels, 915 in LEF
  ok   every SPEF net is a netlist net (25569 of 25569)
  ok   top pins: 6546 in GDS labels, 6546 in physical netlist
  ok   every SPEF net is a netlist net (31876 of 31876)
  ok   subcarrier_partition.budgets.txt budgets of the func mode agree with signoff/subcarrier_partition.toml

For the negative case the partition's LEF was copied with ``cr_valid`` renamed to ``cr_valid_renamed``, next to links
to the other views and a new manifest. The check reported::

  FAIL pins: 915 in GDS labels, 915 in LEF; not in GDS labels: cr_valid_renamed; not in LEF: cr_valid
  FAIL subcarrier_partition LEF pins: 915 in LEF, 915 in physical netlist; not in LEF: cr_valid; not in physical netlist: cr_valid_renamed

The partition's logical netlist written from ``6_final.odb`` is byte for byte its ``6_final.v``. The flat timing
summary carries the figures of the build's corner reports (setup -137.6 ps, insertion 600.6 ps and skew 126.6 ps at
SS).

Not checked
-----------

- The monitor has no layout, so its LEF is compared with its model and Liberty views only.
- The top has no LEF abstract. Its GDS box is 675.558 um high against the 675.540 um die, 9 nm beyond it at the top
  and bottom. The check reports the box but has nothing to compare it with.
- The SDC files are checked for the objects and clocks that they name. They were not read back into a timer.
- Each OpenROAD session for the partition's constraints warns that the SRAM's library already exists, because its one
  typical view is read for each of the three corners.
- The flow records no commit in the build, so the manifest names the commit that collected the views, not the ones
  that built the layout (see the run table).

Hand-off of release 1.0
=======================

``make handoff`` and ``make check_handoff`` ran in the release clone on the final files of runs P7 and T10, after
``make signoff`` had ended. The check passed all 112 of its checks (``check_handoff: PASS, 112 checks``). The
manifest names commit c6a3d8f, to which the clone had been moved after the top's sign-off (it changes only
``signoff/pending`` and ``runs/``), and a dirty tree, because ``--record`` had rewritten ``runs/signoff.csv`` there.
The layout was built at commit 048f4aa (run table). The flat timing summary in the hand-off is that of release 1.0.

Hand-off of release 1.1
=======================

``make handoff`` and ``make check_handoff`` ran in the release clone on the final files of runs P8 and T13, after
``make signoff`` had ended. The check passed all 112 of its checks (``check_handoff: PASS, 112 checks``). The
manifest names commit 465e0af, the commit of release 1.1, and a dirty tree, because ``--record`` had rewritten
``runs/signoff.csv`` there. The flat timing summary in the hand-off is that of release 1.1.
