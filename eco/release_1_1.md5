# written by make release-checksums on the build of release 1.1 (commit 49601d2)
0009a61f084d3d3adf3625c849ad1650  beam_channel/final.odb
854a0a2488bf13480ec0fc6b617b6f76  beam_channel/final.def
f593a1e4ed7179f3d110aa244c3b2760  beam_channel/final.gds
0a9b20d95c0cfbf8775659d571fbf650  algenib/final.odb
2c5515d41b01dea5add86f944917cacf  algenib/final.def
29fde79e362cc95d99774437cfdb5a5a  algenib/final.gds
