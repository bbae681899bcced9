c106a7c1eebe42a7109ea3cf1dede277c83ce3ec991dac63cff4aca11fbbf058  final.def
