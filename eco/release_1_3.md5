# written by make release-checksums on the build of release 1.3
ab8441855cf9fac0aa04ca78d8f050c7  beam_channel/final.odb
31f74a99091e8cc3388e7c38921f718a  beam_channel/final.def
750a5e1552db2cb475e667435792cb28  beam_channel/final.gds
8c20ad84b327f7561e09dd383acdcc60  algenib/final.odb
7f78556e77fdeeabf4e2151676407dc2  algenib/final.def
15e6b4ed3a2d5382be14dad490174feb  algenib/final.gds
