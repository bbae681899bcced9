1197e8ea82d01d091cbbac8ea5670a0254c1f17213427ecfe03fa26afc46a76c  final.def
