# SHA-256 sums of release 1.2.1's routed layouts: GDS, SPEF and physical netlist as run 038 recorded them in its
# hand-off folders, and the routed DEF as the rebuild of run 040 gave it
# level file sum
asap7 gds e33fca797bd64e945f0a181bfa1bc0170ee915802523abb7516493fa7fd759ef
asap7 spef 26ea139b2a9e2dd274578a255a59319aa5ba35d85fc7b23c908fefd3c4fb3883
asap7 physical 8a07b7a920b3d7e43501a6c1f20227da0433f12431dd75923e211147a1f16bad
asap7 def 568268b066fa32d5cad5e2876fde21332823179a8fb21f1841879a985f40887a
ihp gds 45049f1b98fe1ffbad05c39e3f891ada673a30901b4d0478869d82f881878ff7
ihp spef f440020f34d50312d9c17083b6947200644841673ff6356e15e22c7e5d70cf48
ihp physical 35df915673bd6b2ff1022079019cc13d4292cb8d3c028a64b7d0fb2ad3ea092f
ihp def 8a3addf504f35b45bd02254be4e0376d1343effa73c95dd130af302a10b0e98f
asap7_1g5 gds d327fa0d08db3d264da3d8529d2600793fc55fc402ba7f513efa4e0dae193d7f
asap7_1g5 spef 4c3cbe6aead085788c17754b1cc6cdc2b30f56596a91626e6c64ae965bc15ce5
asap7_1g5 physical e69c2a7eaea48e3aba9b8f27827954ce5430b82591ee3b6e1144c4fc0fb6d52f
asap7_1g5 def d9fa5c9b738f5e3bcd49e4aba290216867141659b1cd2ac6ef7294181cdfaab2
