Release 1.2 ECO
===============

These files made release 1.2, the statistics reset change, as an ECO on the routed database of release 1.1. The RTL,
reference model and bench change is stats_cut.patch, the layout change is stats_cut.tcl, and the make targets,
sign-off configuration and design description of the patched copy are eco.mk, kelibia_det_eco.toml and
relocate_design.py.

The function has been part of the RTL since release 1.4, and every later layout is built from synthesis, so these
files are outside the build and CI. They run at commit 306ae80 (tag v1.3), where they stand at ``eco.mk``,
``eco/stats_cut.patch``, ``eco/stats_cut.tcl``, ``signoff/kelibia_det_eco.toml`` and ``scripts/relocate_design.py``:
``make final`` there builds the layout of release 1.1, and ``make eco`` makes the ECO on it. The files here are those of
that commit, unchanged.
