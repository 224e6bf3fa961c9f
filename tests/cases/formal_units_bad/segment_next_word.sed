s/\.enable      (accept && word_count == COUNT_BITS'(word + 1)),/.enable      (accept \&\& word_count == COUNT_BITS'(word + 2)),/
