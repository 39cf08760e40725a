Equivalence against a moving RTL
================================

The equivalence step of the CI flow failed on the netlist after global
placement. The check found a difference at ``xb_fwd_data[12]`` and 3,119
registers of the RTL without a partner in the netlist. The lines are kept in
``tools/excerpts/equivalence_rtl_copy.txt``.

The RTL was edited while the flow ran. Synthesis had read one version of the
sources and the reference was written minutes later from another, so the
registers that were added in between had no partner.

Synthesis now copies the sources it reads into ``build/flow/synth/rtl`` and
the reference is written from that copy. The equivalence stamp follows the
copy and the placed netlist, so the proof always pairs a netlist with the RTL
that produced it. The next run passed, with ``scan_en`` and ``test_mode`` held
low and the twelve macros compared at their pins.

========================== ================ ==========
Figure                     Before           After
========================== ================ ==========
verdict                    not equivalent   equivalent
registers without partner  3,119            0
========================== ================ ==========

Glitches on clocks and resets are not judged by this step.
