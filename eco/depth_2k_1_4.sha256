2e1604f420da5264fa58b30eb1cdb405ac1950865ac5e52a685b6b88661c4e9e  final.def
