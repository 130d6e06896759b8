.. ---------------------------------------------------------------------------
.. index.rst: Hurghada-WID documents
.. ---------------------------------------------------------------------------

=====================
Hurghada-WID
=====================

Hurghada-WID is the pinhole and coating-void detector of the electrode and
separator web inspection chip, built in IHP SG13G2. Its documents are listed
below.

========================================================  =========================================================
Document                                                  Content
========================================================  =========================================================
`Hurghada-WID specification <specification.rst>`_         intake, filter, tracker, grower, packer, ring, BIST, test
`Hurghada-WID interface <interface.rst>`_                 ports, pixel stream, record format, ring words, resets
`Hurghada-WID implementation plan <implementation.rst>`_  clocking, timing budgets, floorplan, power grid, test
`Hurghada-WID integration notes <integration.rst>`_       hand-off views, clocks, ring and BIST use, power, pins
`Hurghada-WID design review <design_review.rst>`_         review findings, fixes and the runs that cover them
`Hurghada-WID verification <verification.rst>`_           testbench, cases, sign-off checks, own scripts, survivors
`Hurghada-WID release records <releases.rst>`_            releases 1.3 to 1.0, clean rebuilds and release runs
`Hurghada-WID runs <../runs/runs.rst>`_                    every flow run, with a record in its folder
========================================================  =========================================================
