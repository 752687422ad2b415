+last=1
