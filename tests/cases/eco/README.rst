ECO test cases
==============

The files in this folder are generated for the ECO revision ``srme_eco`` by ``model/make_cases.py --eco`` with ``eco/model.patch`` applied, at ``FRAC_W`` = 6 and the base cases' seed. Each file starts with one comment line that says so, which ``$readmemh`` skips. They must not be edited by hand. To change a case, you change the patch and run::

    make eco-cases
    make eco-model-test

The second command also regenerates the base cases with the patched generator, which leaves ``Vd`` at its reset value 0, and checks that they equal the files in ``tests/cases``. The base cases therefore apply to the ECO revision unchanged.

Cases
-----

=========== ===========================================================================
case        contents
=========== ===========================================================================
eco_limits  ``Vd`` written with all ones and read back as 0x0000_0FFF, and with bits 31:12 ignored. A freewheel at ``Vdc`` = 65535, ``Vd`` = 4095 and ``KV`` = 65535 with both gates off, where ``v`` = -69630 needs bit 17, on every phase. Both gates off at ``Vdc`` = 0 with ``Vd`` = 1 and 4095 and ``i`` > 0 on every phase. Every gate pattern on every phase at currents 1, 0 and -1 from grid row 0, and ``psi_c`` at 0 and below.
eco_drive   Hysteresis drive at ``Vd`` = 1800 through both changed rows of the voltage table. A new ``Vd`` written while halted and used by the first step after run, then a second drive at that ``Vd``.
=========== ===========================================================================

The file formats and script opcodes are those of the base cases (``tests/cases/README.rst``). Script writes and reads of address 0x0008 are accesses to ``Vd``.
