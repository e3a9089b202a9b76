d02c3330adfec6d94819490d985822cfb68f3f1cec09c31e375cd57307f16788 release 1.5 final DEF (run 25, commit a2e962c), the base of release 1.6
