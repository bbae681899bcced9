22830f07c170eb7968d6d6a6973237b1f330346eec8604d6574356b7848a71f7  final.def
