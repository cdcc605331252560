# ============================================================================
# release_1.2.sha256 : sums of release 1.2's RTL and routed layouts
# ============================================================================
# Written by sha256sum from commit 9f56e54 (rtl/) and from the build of run
# r17 at that commit (build/). The Makefile compares the base RTL recovered
# by eco/addr_err.patch and the rebuilt base layouts with these lines.
efdb2627e2b358481f449d34d6f5195454f63131706337b20d24c05ba6eaf26b  rtl/gavotte.sv
45266a01e004609ce6674e35dcae88d48c70155b8cc0ed5a7827e216a8d92f6d  rtl/gavotte_axil_if.sv
7613efcf5248d11d0f2cdb9593207f1e0e4b7b06288b8d580123d9284601cc43  rtl/gavotte_bcast_stage.sv
35f1be8a1c2710b69d1a280ad74306f35118df70a01614d1a3a75bcd12751a54  rtl/gavotte_clock_gate.sv
d0a5a79bbd97328302a44a2719490cbb937002a6c56eaf1019a691eaad241760  rtl/gavotte_csa_tree.sv
31387d2dd96055e4b96691fe21c0d1cff3a2a2511e1bf70705bdd7a8fa61c115  rtl/gavotte_h_pipe.sv
4c2335be3ebe15ac50303503cc323ba2fda72624d580aee1f66e116a553b9030  rtl/gavotte_isqrt.sv
820e129e1173bad02f3eca3bd4a2c71ab7fa2942cbe8a6e6723e35dc025e8bee  rtl/gavotte_isqrt_table.sv
0b79f14332ea0d44f8cdfa6b9c4704f6ae7c89eda3042cf5b94a3d2578c342f8  rtl/gavotte_pkg.sv
09da79da3f4aeedc7ec06fe3d1389b3cc44824da753971dd6286c9c03ce08258  rtl/gavotte_regs.sv
a20db6f9ed6e43daf79b41fad3ca5508bece986b9861a88ce98b7b96fe4bef44  rtl/gavotte_reset_stage.sv
b31a194237ab6b17a60a1070db4e2c774c179431352de5838a2a608234f868c7  rtl/gavotte_sequencer.sv
5333e429275b3f672243acc6e89fde34668a3fb70d8311ac585f466a67216f28  rtl/gavotte_sram.sv
4ed6cb8a0ff1ad1d865796b921d3714c128c708746a1c1b888fb6ebea10ebe4e  rtl/gavotte_stream_in.sv
3d84bac543e811e0ebcb266c1da515dae465837f1f2afecd25d5666fa038bfd3  rtl/gavotte_stream_out.sv
5b62f2fc581d089d11f0ecbdeeda7d9d2d9c07cfa9d2c53db890e83c779dad55  rtl/gavotte_tile.sv
19af535ff0cb4c5d764a35e15061f92313f46e167b6c7a0d8db23c36d253f15d  rtl/gavotte_tile_cmac.sv
84a7df57d17d2603ed7dcef8064100f2e770d8ba130510a724ac73c3db6245e7  rtl/gavotte_tile_early.sv
11ff07561f92c63bc4a96928d670e56e065802d6b99ff2b5e3c6df5f5830c986  rtl/gavotte_tile_passline.sv
1f76b6c91d496066c57949646202bef6690f83380da7d75c0cf1bad418742d85  rtl/gavotte_tile_scale.sv
fa72232845fffd90c78d8e7c066100f942c869f3788be7d9cb477c09756372b6  rtl/gavotte_tile_store.sv
54351fcedf00bc1e4ae1f5f6c6be3c952c49dd00a16b60b2a090f7fbc1d750d7  rtl/gavotte_tile_ybuf.sv
7928a979c86e0d1f7ed448b9cb45fb6296d893c39e2dcedc0356870b8960b69c  rtl/gavotte_up_chain.sv
227eda984cefe05bd293337f2826269daf08a542b5774dc55a0096f553bc1029  rtl/gavotte_up_merge.sv
bb1c1e99b71bc42475839422e81dff5154eec336726c931c44174e042b88eb87  rtl/gavotte_weight_collect.sv
660ca1390765b311d67cee895b673434cf3db45d19a4d59ef36d126235918c39  build/gavotte_tile/final.def
3ff456790443cf4724d5340e2b10eac92e6e60e20d33a4f77a9dd04751d1d976  build/gavotte_tile/final.gds
a074b8e6a718c8d936f50d88197b6bf8e68be7a1c1fda001ea512bc38ecb749a  build/gavotte/final.def
d8ba8dbed051140fbf28526aebb1b3e114cb30c59c9189463c66e9c78baf16c9  build/gavotte/final.gds
9b2d3770b945aafdbd0e54db3c869153baeb5dcba0f9aa9c3efca6907fb3014a  build/gavotte_tile_recovered/final.def
77e94fec6f91154b5c680d94f799d0d67daae5ccf0d2c4a2ee10bb1222f103ba  build/gavotte_tile_recovered/final.gds
e91fbfa502ab7528c66dea36dacd17c1cdfb4c53752fc579ad4dbab525778b55  build/gavotte_recovered/final.def
0c4fc93cf6cfd7d4ddceeac1b86e7f28577f6f49cd1ef5cdee8ac5410d43265d  build/gavotte_recovered/final.gds
