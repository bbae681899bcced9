c23672d2c9d81903b19caad680d86372f28bb3f3d099b5b5dd8caadd6a20a437  final.def
