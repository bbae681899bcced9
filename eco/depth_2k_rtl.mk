# derivative cqm_2k: rtl targets
