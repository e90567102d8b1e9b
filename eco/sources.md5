# written by eco/generate.sh: the release-1.3 sources, those of the tree with eco/sources.patch applied
f3f6270cf26ac53f3c91303394c83ea1  design.json
1f3e210a0ebf5478c47ae61a6c8e8a9e  model/gen_tables.py
09e34ca1a5d3c2d134a332450abc3091  model/trk_model_pkg.sv
0844546adc8b10c6a0954104eedd141c  rtl/trk_accum_bank.sv
7e6254052f1baf70e3035404f23dabf9  rtl/trk_clock_gate.sv
ce1fb53069b1c2043a39e17a56a8e18b  rtl/trk_config.sv
12370f0964501e544a5aa4c196f9c3fa  rtl/trk_event_ctrl.sv
e1dea77c26d799d3da53d71911a6ef5e  rtl/trk_fit.sv
28a372f5336d0e0360a20814b3ed5e09  rtl/trk_input.sv
16d73c92951cf585c20335f09d84cf38  rtl/trk_lookup.sv
20ce1b48d612ec4a3fabbd68f020cef6  rtl/trk_peak.sv
eb3ab5ccca31c9622e2210be9a89808d  rtl/trk_peak_queue.sv
5c37cf215f0918539ce00fd50e269f1a  rtl/trk_prefix_adder.sv
a680d97a5344caad3b22ec94b28ef6cc  rtl/trk_reset_sync.sv
e705361d9beff911f1e0d01c06c23f9e  rtl/trk_ring.sv
5c7cf3d6433564b814cc3e284f77ebf3  rtl/trk_sram_512x32.sv
0c18ed15986e6c6cb2cddf50b80f15d5  rtl/trk_sync.sv
52484a82f43230c3dd334f86fd211690  rtl/trk_top.sv
11034a6dcee9f52b06054bc7d9e93d48  tb/trk_model_test.sv
6f02f2e810caa40e973f35a8e5c56f3a  tb/trk_tb.sv
