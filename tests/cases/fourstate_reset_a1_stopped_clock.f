+first=4
+last=4
