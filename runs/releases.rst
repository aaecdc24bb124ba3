Releases
========

Each release is named by its commit; the repository holds no tags. A release rebuilds in a clean checkout of its
commit with the command below, and its record gives the run that signed it off.

.. list-table::
   :header-rows: 1

   * - Release
     - Clock
     - Power at TT, workload
     - Commit
     - Rebuild
     - Record
   * - 1.0
     - 1.0667 GHz
     - estimate
     - 78e36e2
     - ``make final views``; ``make signoff`` signs it off
     - release_1.0.rst
   * - 1.1 (ECO 1 on 1.0)
     - 1.0667 GHz
     - estimate
     - 6d8d9a7
     - ``make eco1 eco1-views``; ``make signoff`` rebuilds and signs off 1.0 and 1.1 (run signoff-10)
     - release_1.1.rst
   * - 2.0
     - 1.0667 GHz
     - estimate
     - 63aad31, unchanged at c0ff300
     - ``make final views``; at 63aad31 ``make signoff`` (run signoff-11)
     - release_2.0.rst
   * - 2.1 (ECO 2 on 2.0)
     - 1.0667 GHz
     - 135.13 mW, whole run
     - c0ff300
     - ``make eco2 eco2-views``; ``make signoff`` rebuilds and signs off 2.0 and 2.1 (run signoff-12)
     - release_2.1.rst
   * - 3.0
     - 1.2 GHz
     - 159.89 mW whole run, 168.65 mW replay window
     - 1c300d3 (records up to f4e0d73)
     - ``make final views``; ``make signoff`` (run signoff-13)
     - release_3.0.rst
   * - 4.0
     - 1.2 GHz
     - 115.71 mW replay window, 81.85 mW whole run
     - 0ee9d4b
     - ``make final views``; ``make signoff`` (run signoff-15)
     - release_4.0.rst
   * - 5.0
     - 1.333 GHz
     - 130.55 mW replay window, 91.58 mW whole run (run r50a)
     - b317f76
     - ``make final views``; ``make signoff`` on 8 threads (run signoff-17)
     - release_5.0.rst
   * - 5.1
     - 1.333 GHz
     - 131.04 mW replay window
     - 80c7a18
     - ``make final views``; ``make signoff`` on 8 threads (run signoff-18)
     - release_5.1.rst
   * - 5.2
     - 1.333 GHz
     - 131.54 mW replay window
     - c8104db
     - ``make final views``; ``make signoff`` on 8 threads (run signoff-19)
     - release_5.2.rst

Releases 1.0 to 3.0 were signed off against the limits of their time: 1.0 to 2.1 at clk_core 0.9375 ns with the
macro power of 1.0667 GHz, and 3.0 at 0.8333 ns with power taken over the whole workload run and no power goal.
Release 4.0 was signed off at 0.8333 ns within 135 mW over the workload's replay window (run signoff-15, SIGNOFF
PASS with 29 checks), and releases 5.0, 5.1 and 5.2 at 0.75 ns within the same budget (runs signoff-17, signoff-18
and signoff-19, SIGNOFF PASS with 29 checks each). Every release left the layer RC correlation open, so none was signed off to the statement
of work, which requires both correlation figures.

Release 2.1 is the product at 1.0667 GHz, release 3.0 the 1.2 GHz grade without the power budget, release 4.0
the 1.2 GHz grade within it, and release 5.0 the 1.333 GHz grade within it. Release 5.1 is release 5.0 with
STATUS [0] reporting a core reset that lies wholly inside an AHB reset, and release 5.2 is release 5.1 with a
write of 1 in the first transfer after hresetn clearing that report. The RTL was frozen at commit 48e4dc6 (rtl_freeze.rst) and changed after that for the
design review findings DR-15 to DR-18 (review_cases.rst), for ECO 1 (ER-1 to ER-5), for the reset assertion of
tile control (BR-2), for ECO 2 (EM-1 to EM-8), for release 3.0 (FR-1 to FR-11), for release 4.0 (PR-1 to PR-5)
and for release 5.0 (SR-1 to SR-6). The design review table holds every review finding. Releases 5.1 and 5.2
changed it once more each, for faults in STATUS [0] found after release 5.0 and 5.1 and described in their
records.

CI run ci-project-25
--------------------

The project's CI run on commit 746949c ended after 333 s with the flow, front and early sign-off steps failed and
an I/O error on its output. Its step logs were not kept. The disk of the machine was then found with 3.4 GB free,
against the 4.8 GB that a CI run writes into build/ (run ci-clean-13), so a full disk is the reading, not a shown
cause. The leftover build folders were removed (107 GB free), and ``.ci/run`` now checks first that 8 GB are free
under build/ and under TMPDIR (``CI_DISK_GB`` sets the figure) and names the shortfall. The check was seen to fail
on a figure larger than the free space and on a figure that is not a number. CI then passed in a fresh clone with
an empty HOME in 675 s of wall time (run ci-clean-14 at commit 04f6f56).
