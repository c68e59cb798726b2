r23 release run of 1.0.1 (commit f45a195)
=========================================

``make signoff NUM_CORES=6`` and then ``make handoff`` in a clean clone of
commit ``f45a195``, with an empty HOME, an empty build folder of its own and
the lock folder beside the clone, on this machine ("Intel(R) Xeon(R)
Processor @ 2.00GHz", as every stage log's ``HOST processor`` line reads),
12 threads for routing. It started at 14:22 UTC.

State when this record was written
----------------------------------

The run was still going: its ECO stage was routing. Its stage fingerprints
(``FINGERPRINT`` lines of the stage logs in its build folder) up to the
detailed route, beside r19's as read from r19's databases
(``runs/excerpts/fingerprints_r19_db.txt``):

============== ========== =========== ============ ========== ======== ============
stage          instances  area um2    HPWL um      wire um    vias     same as r19
============== ========== =========== ============ ========== ======== ============
floorplan      48,570     8,581.9     255,515.2    --         --       yes
scan           51,883     9,292.7     451,699.6    --         --       yes
global_place   51,467     9,285.3     287,040.7    --         --       yes
detail_place   51,467     9,285.3     294,435.6    --         --       yes
scan_stitch    51,483     9,286.9     310,857.1    --         --       yes
cts            55,892     9,758.4     328,146.5    --         --       yes
grt            56,450     9,799.5     328,514.1    --         --       yes
drt            56,450     9,799.5     328,514.1    373,480.5  551,457  yes
============== ========== =========== ============ ========== ======== ============

The detailed route ended with 0 router violations after 60 minutes at 12
threads (peak 21.2 GB), with the marker counts of r19's passes (11,770,
2,240, 1,733, 124, 11 at the ends of passes 0 to 4). The ECO stage read the
same timing as r19 before its repair::

    ECO before ss setup wns 60.7 ps tns 0.0 ps, hold wns 10.0 ps tns 0.0 ps
    ECO before ff setup wns 248.9 ps tns 0.0 ps, hold wns -3.9 ps tns -41.3 ps
    ECO legalised 86 new or resized cells with 1 site of padding, every other cell locked
    ECO PIN ACCESS round 1: 86 changed cells, 909 with their neighbours, 0 of their pins and 0 other standard cell pins without an access point
    ECO nets rerouted 171

(r19's ECO moved 679 wired cells and rerouted 1,281 nets at this point.)

The ECO's detailed route finished in its first round, with no DRT-1231 and
no recovery round, and the stage ended at 17:06 UTC with::

    ECO ROUTE round 1: routed
    ECO after ss setup wns 57.6 ps tns 0.0 ps, hold wns 11.8 ps tns 0.0 ps
    ECO after ff setup wns 245.1 ps tns 0.0 ps, hold wns 1.0 ps tns 0.0 ps
    FINGERPRINT eco instances 56536, cell area 9805.8 um2, HPWL 328647.4 um, wire 373608.2 um, vias 552194, router violations 0, setup ss wns 57.6 ps tns 0.0 ps, hold ff wns 1.0 ps tns 0.0 ps

These are the figures r22 printed at the same point. r19's ECO database
read 56,536 instances, 374,299.6 um of wire and 552,015 vias: the new ECO
adds the same 86 cells and keeps more of the routed wires. The clock, fill
and final stages, ``signoff``, the own checks and ``make handoff`` had not
run when this was written; their results are not in this record.

Clock, fill and final stages (ended 17:11 UTC)::

    CLOCK ECO extracted insertion 283.4 to 336.0 ps
    CLOCK ECO estimated insertion 274.4 to 329.4 ps
    CLOCK ECO WARNING predicted insertion 283.4 to 336.0 ps is not within 280 to 350 ps with 5 ps margin
    FINGERPRINT clock_eco instances 56536, cell area 9805.8 um2, HPWL 328647.4 um, wire 373608.2 um, vias 552194, router violations -, setup ss wns 54.3 ps tns 0.0 ps, hold ff wns 11.2 ps tns 0.0 ps
    FINGERPRINT fill instances 347686, cell area 18028.8 um2, HPWL 328647.4 um, wire 373608.2 um, vias 552194, router violations -, setup -, hold -
    FINGERPRINT final instances 347686, cell area 18028.8 um2, HPWL 328647.4 um, wire 373608.2 um, vias 552194, router violations -, setup ss wns 57.6 ps tns 0.0 ps, hold ff wns 1.0 ps tns 0.0 ps

The clock guard found the low end inside the window (283.4 ps), added no
buffer, and warned that it lies within its 5 ps margin; this is the guard's
margin case of ``runs/r21_second_route.rst`` on this solution. The first own
checks passed (check-floorplan, check-placed, check-vt, check-reset-x,
check-scan-shift, then check-clock-tree and check-liberty by 17:51 UTC) while the rest, ``signoff`` and ``make
handoff`` were still running.

End of the run
--------------

The session's machine was replaced while ``signoff``, the remaining own
checks and ``make handoff`` were still running, which ended the run; its
build folder did not carry over. ``make signoff`` and ``make handoff`` gave
no exit status, so r23 is not a release run. Its figures through the final
stage stand as recorded above. The release run of 1.0.1 was started again
as r24 (``runs/r24_release_slew.rst``) and, after a fix to the ECO, as r25
(``runs/r25_release_1_0_1.rst``).
