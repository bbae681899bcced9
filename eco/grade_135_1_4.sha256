0e744b3d92c46be37365e827682148ca155184ef3b25ecbac59e58ee597fb70a  final.def
