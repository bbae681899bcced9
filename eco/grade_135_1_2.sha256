ccf56b3e5d707abf0fd069095c3d3d09330f26656c7ebf5e784c796b04ff297c  final.def
