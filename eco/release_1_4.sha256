# Release 1.4's layouts (commit 1074e3f, run R17), the base layers of release 1.5
77795d79359ce761fc459514033d2a3eabe77d857bbc8a129238a30b39870269 base rxu_lane/final.def
c3dde569db85cefbb48778cee6209ffedee68dd71ef74b629ab635082ef313ad base rxu_lane/final.gds
a41eaa2b61eadadbc792a5941ae37652b8b5c301d4d7c30bbe31b24b02e8ef4a base rxu_desc/final.def
60724558ef2ca074403ae37394f3d6ef3700914f16026ed3eaf6fca79f09bafa base rxu_desc/final.gds
23c55b21f4e75369693ec4b4a39cdf53629d5d8372e17a5bd9b1739a3de515b6 base rxu_top/final.def
f010aa39bf259cbe38b07fbd7ec2d643df06588c2e625803336f742cd2ee5f7a base rxu_top/final.gds
