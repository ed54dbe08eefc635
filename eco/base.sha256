# SHA-256 of the layouts of release 1.1 (run R13, a fresh clone of commit 02afaa4), which the usual build of this
# checkout must repeat: the descriptor partition that the ECO starts from, the lane and the top.
588d43290dd94e743f249f253dcd0decfd2416a7b0a791db6ad14a786427e292 base rxu_desc/final.def
1f581dae85dff6e4d0f2b6c0e71e3d1258bccebb1e7688b9e0655e9d78ab3269 base rxu_desc/final.gds
e9b79871f27a8ecc672237eedd8eaf02efa76a2ddd3c8cb8dfa6bf83b606ec5a base rxu_lane/final.def
2730e72dc839cb7c5e20ba1d957fb2b17adc9b9ebc30883378d38884d9bb4fab base rxu_lane/final.gds
e792e67d04dfa003ca338cd1268eb5ca5eaf9de755bd7f0ddfe14a1eee373561 base rxu_top/final.def
5a5a5108dc5f2d547dfaaeac3f3376ba593ffebf73f4f6a859586ac3e0f9ab1b base rxu_top/final.gds
