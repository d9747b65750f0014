Saturation-status ECO
=====================

These files add STATUS.SATURATED, STATUS.CONFIG_APPLIED and ID.REVISION = 1
to release 1.2 as a functional ECO on layout route-8: the RTL, model and bench
patch (``saturation.patch``), the new logic mapped alone
(``saturation_cells.sv``, ``saturation_cells.tcl``), the ECO stage
(``flow/eco_saturation.tcl``), its make targets (``eco.mk``) and its sign-off
configurations (``signoff/``, ``designs/``).

The main sources now carry the change themselves, and the layout is built
from them, so these files are outside the build and CI. They run at commit
7810077, where they stood in ``eco/``, ``flow/``, ``signoff/`` and
``designs/`` and the Makefile included ``eco.mk`` (``make eco``,
``make signoff``). The ECO's runs are in ``runs/eco-1.rst``.
