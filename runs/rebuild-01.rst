rebuild-01: release 1.1 built again from its commit
===================================================

rebuild-01 is ``make eco1 eco1-gds THREADS=8`` in a fresh clone of commit
7e4f19d (release 1.1) with an empty ``build/``, run after ECO 1 was folded
into the sources of the main line. It took 3 minutes 44 seconds of wall
time and gave both final DEFs byte for byte:

==================  ==========================  ===========================
database            sha256 of the final DEF     run that first built it
==================  ==========================  ===========================
release 1.0         720b3284...                 route-08
release 1.1         f36691fb...                 eco1-01
==================  ==========================  ===========================

The full sign-off run was not repeated here. Its lock check alone
(``signoff run signoff/cacao_fec_eco1.toml --only lock``) now fails at
7e4f19d:

.. code-block:: text

   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 9 of 22 locked files are missing or changed: tb/cacao_fec_tb.sv,
           tests/cases/bench/config_0_out.hex, ... and 4 more
           note: this configuration includes no locked *.limits.toml, so its limits are its own

The specification's locked files now hold release 1.1's bench and beat
files. At 7e4f19d the files at those paths are release 1.0's, since release
1.1 held its bench only as patches applied to a copy, and its limits file is
no longer locked. A sign-off run at either old commit therefore fails its
lock check, while every other check runs as it did in signoff-09 and
signoff-12.
