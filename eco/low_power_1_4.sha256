2dae9b1ce4f950081943ef947a731c5c101cb29bea4e943e96f65541f2d3bdd1  final.def
